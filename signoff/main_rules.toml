# Ilhabela-MOCO main DRC rules

# The kit's extra rules are left out, as a release leaves them out over
# 10,000 cells. Their latch-up deck alone runs 5 hours on this die
# (runs/extra-rules.rst); signoff/extra_rules.toml turns them on.
[decks]
extra_rules = false
# The strict antenna deck, a run-time copy of the kit's antenna deck that
# counts a diode or driver only from the metal that joins it to the gate, on
# the GDS with the banks' own metal and gates. signoff/decks/antenna_strict.sh
# writes it before each sign-off run (make signoff, make release, make
# antenna-deck).
own = ["build/decks/antenna_strict.drc"]
