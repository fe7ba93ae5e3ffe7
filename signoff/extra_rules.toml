# Ilhabela-MOCO extra DRC rules

# Taken in by signoff/moco.toml with -D rules=extra_rules. The latch-up deck
# runs about 5 hours on one thread, so each deck gets six hours.
patience = 6

[decks]
extra_rules = true
