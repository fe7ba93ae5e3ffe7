# Ilhabela-MOCO main DRC rules

# The kit's extra rules are left out, as a release leaves them out over
# 10,000 cells. Their latch-up deck alone runs 5 hours on this die
# (runs/extra-rules.rst); signoff/extra_rules.toml turns them on.
[decks]
extra_rules = false
