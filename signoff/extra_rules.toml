# Ilhabela-MOCO extra DRC rules

# Taken in by signoff/moco.toml with -D rules=extra_rules. The latch-up deck
# runs about 5 hours on one thread, so each deck gets six hours.
patience = 6

[decks]
extra_rules = true
# The strict antenna deck, a run-time copy of the kit's antenna deck that
# counts a diode or driver only from the metal that joins it to the gate, on
# the GDS with the banks' own metal and gates. signoff/decks/antenna_strict.sh
# writes it before each sign-off run (make signoff, make release, make
# antenna-deck).
own = ["build/decks/antenna_strict.drc"]
