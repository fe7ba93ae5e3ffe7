Incremental ECO
===============

The ECO stage (``flow/scripts/eco.tcl``) repairs the detail-routed database
at the corners' RC: the kit's extraction rules with the capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast corner. Until now it
destroyed every signal wire and routed the block again from a new global
route, because the detailed router could not read back its own routes
(DRT-1010). On full pass 3 that took setup from -0.438 to -1.631 ns, and the
result was rejected. This record gives the cause of DRT-1010, the fix, and
the incremental stage that replaced the rebuilt route.

Every run below started from copies of full pass 3's ``5_2_drt.odb`` and
``5_1_grt.sdc`` (variant base), in the build folder ``build/eco-dev`` with
``FLOW_VARIANT=ecodev``, at 4 threads.

Cause
-----

Full pass 1 stopped with::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(30.595, 659.29) end=(30.72, 657.3), layer Metal2 on net net7414

As the router writes the database, every net's wire is a list of separate
paths of one segment or one via each, and none is diagonal. A copy of the
router's reading of a wire (``io::Parser::updateNetRouting``) found 0 of the
45,059 routed nets diagonal in ``5_2_drt.odb``. Net net9566 of bank 10's
A_DIN[1] shows the shape that matters. The pin is a 0.26 um square on
Metal2 at x = 18.50 um, between the Metal2 tracks at 18.24 and 18.72 um (the
macro's pins sit at offsets such as 244.62 um for A_DIN[16] and 243.765 um
for A_BIST_DIN[16], which no track pitch holds). The detailed router's path
from the pin's access point is a stub that ends on the pin with an
extension of 0, then a wrong-way jog on Metal2 to the track::

    PATH Metal2 ROUTED
    POINT_EXT 18500 194990 0
    POINT 18500 196560
    PATH Metal2 ROUTED
    POINT 18500 196560
    POINT 19200 196560

The ECO stage extracted the parasitics in the same session. Extraction
re-encodes each net's wire as one chain (the database's wire ordering) and
drops the router's patches: 625,506 paths became 45,059, and 72,869 patches
became 0. The stub and the jog now share one path::

    POINT 19200 196560
    POINT 18500 196560
    POINT_EXT 18500 194990 0

The router ends a segment at a turn only when the next point is a plain
point. A point with an extension after a turn overwrites the segment's end,
so it reads (19.20, 196.56) to (18.50, 194.99), a diagonal. After
extraction 1,007 nets read so. Pins off the track grid get such a stub and
jog, which is why the nets named ended on macro or port pins. Neither a via
offset nor a patch is involved, and the wire in the database is correct.

``tests/eco/drt1010_case.tcl`` is the smallest case. It rewrites one net of
a routed database with its stub and jog as one path and routes
(``ECO_CASE_DB=5_2_drt.odb openroad -no_init -exit
tests/eco/drt1010_case.tcl``, with ``NUM_CORES`` threads)::

    drt1010_case: net net9725 (... g_bank\[10\].u_bank.u_sram.u_macro/A_BIST_DIN[0] ...), stub to the pin at 165475 194990 0, turn from 165600 196980
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(165.475, 194.99) end=(165.6, 196.98), layer Metal2 on net net9725
    drt1010_case: detailed_route stopped with DRT-1010 after 267 s

With the same path and a plain end point (``ECO_CASE_MODE=plain``) the
router read the wire and routed (407 s).

Fix
---

The ECO session never extracts. ``flow/scripts/eco_parasitics.tcl`` extracts
and scales each corner in a child session from the database file, and the
ECO session reads the SPEF files. Its SPEF equals the one that the former
in-session extraction wrote, apart from the header date. The database is
written before the result is extracted, as before. Any net whose wire is
still marked as re-encoded is routed again, and there were none.

The stage now works on the routed database:

#. time ``5_2_drt.odb`` at both corners
#. start an incremental global route, then repair slew and capacitance,
   hold and setup, and slew and capacitance again
#. legalize the new and resized cells with every other cell locked
#. destroy the wires of the new nets, the nets whose pins changed and every
   net of a cell that was added, resized or moved, and end the incremental
   global route, which gives new guides to the nets whose pins moved
#. route in detail beside the kept wires, repair antennas, and route again
#. write the database, time it, and keep ``5_2_drt.odb`` if the result is
   worse

The stage stops with an error when a net to route has no guide, when
detailed routing leaves a violation or when a net is left open. With
``DETAILED_ROUTE_END_ITERATION=1`` it stopped as it should::

    [INFO DRT-0199]   Number of violations = 833.
    Error: eco.tcl, 197 eco: detailed_route left 833 violations (.../5_route_drc.rpt)

Results
-------

========================= ========= ========= ========= =========== =========
figure                    routed    rebuilt   fallback  incremental round 2
========================= ========= ========= ========= =========== =========
setup, slow corner (ns)   -0.438    -1.631    -0.072    +0.101      +0.100
setup TNS (ns)            -21.131   -25.851   -0.072    0           0
setup endpoints           97                  1         0           0
hold, fast corner (ns)    -0.043    -0.005    +0.027    +0.029      +0.051
hold endpoints            22                  0         0           0
slew / capacitance pins   2 / 30              0 / 4     0 / 4       0 / 4
cells added / resized               233       204 / 59  204 / 59    24 / 0
nets routed in detail               45,250    all       544         44
violations after routing            0         0         0           0
antenna rounds (diodes)             3 (226)   2 (152)   2 (125)     1 (15)
time (min)                          21        39.4      32.0        17.1
========================= ========= ========= ========= =========== =========

The routed column is ``5_2_drt.odb`` as the ECO stage timed it. The
rebuilt column is full pass 3's own ECO, whose time counts only its
detailed routes, at 8 threads. The fallback kept the old guides of
unchanged nets, gave new guides to the changed ones and destroyed every
signal wire. Round 2 is the second incremental round that the flow's
Makefile runs on the first one's database. The incremental run took
three detailed routes of 8.6, 10.7 and 8.2 minutes, each with 2.2 to 3.4
minutes of pin access, and its first one went from 3,710 violations to 0 in
four passes. The four capacitance pins left after both rounds are macro
outputs (A_DOUT[30] of bank 11, for example, at 0.07 pF against the limit
of 0.06 pF), which the second round's 18 buffers did not reach.

A small test with three hold buffers and four resized cells, before the
selection of nets was narrowed, destroyed 915 wires, and its detailed route
took 480 s (139 s of pin access) from 1,415 violations to 0.

The incremental column was first run with the script before a second
``repair_design`` was added after setup repair. The script as committed
(a276327) gave the same 204 added and 59 resized cells, 544 nets, antenna
rounds and, timed again from its database, the same slacks. Its own timing
at the end of that run is void, because the script file was edited while
the session was still reading it.

Not checked
-----------

- Sign-off was not run on these databases, and fill and the final stage
  were not run in this build folder.
- The check for open nets was not seen to fail. Only the violation count
  was.
- The reading defect is in OpenROAD's detailed router and stays. Any step
  that extracts in the session that later calls ``detailed_route`` meets it
  again.
- ``repair_timing`` on this database stopped with RSZ-0074 ("Failed to
  build tree from global routes ... found route to 1 pins, expected 4") in
  every try of the small test's shortened repair (three hold buffers, then
  five setup iterations): with the incremental global route started before
  or after it, with the guides removed, and on extracted wires. The stage's
  full repair did not meet it, but another database may.
- The case script leaves out the rewritten net's patches, since the
  decoder's rectangles cannot be read from Tcl. Routed in a bare session
  without the flow's layer settings, its plain mode ended with 437
  violations after two passes, which were not examined.
