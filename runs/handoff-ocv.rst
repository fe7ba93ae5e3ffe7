Hand-off timing models with on-chip variation
=============================================

Sign-off times the block with 5% derates on cell and net delays, early and
late, which the constraints set in every mode. The hand-off timing models
left them out. In release 1.2 the model agreed with the flat block without
variation to within 8.4 ps on the compared port arcs, but the flat block with
the derates asked 0.05 to 0.26 ns more on every arc, so a top timed through
the model was optimistic by that much.

Run handoff-ocv built the hand-off views of closing run 5 (variant c5, the
database that release 1.2 shipped) into a folder of its own and read them
back::

    make -j 4 handoff VARIANT=c5 HANDOFF_ROOT=build/handoff-ocv

Cause
-----

``write_timing_model`` sets the port delays, port loads, clock insertions and
every derate of the SDC aside before it times the block, and puts them back
afterwards. The hand-off SDCs carry the derates, but the writer never uses
them. A model also has one clock-to-output table, which the writer fills with
the latest arrival, so no setting of the writer could give the earliest clock
to output that hold at the receiving registers needs.

Fix
---

``flow/handoff/model.tcl`` now writes three models in each session. The
first is the model without variation, byte for byte the same in all twelve
modes and corners as the hand-off build of closing run 5
(``build/handoff/c5``), whose models release 1.2 repeated. The session then
writes the block's delays as SDF, multiplies each minimum delay by the SDC's
early derate and each maximum by its late derate, reads the file back and
writes the late model, whose setup, hold and insertion arcs then carry the
variation as sign-off applies it::

    model: func at slow without 204 set_driving_cell, 186 set_load and 0 shift clock commands
    model: derates early {cell 0.9500 net 0.9500} late {cell 1.0500 net 1.0500}
    model: 427110 delays derated, 217906 of 217906 arcs annotated, 81587 timing checks left to the timer
    model: 185 clock to output arcs, earliest arrival put under the early model's

The early model takes the late model's clock-to-output tables with the
earliest arrival at each output in place of the latest. The load dependence
of both tables, which the writer takes from the output driver's Liberty
table, is derated too. The output loads are left out of the SDC in that
session, because annotated delays no longer follow a load, and the writer
sets the loads aside.

The first build annotated the timing checks as well. Read back from the SDF,
they gave hold requirements up to 20 ps below the flat block's on in_valid,
out_ready and apb_paddr[2], while every setup arc agreed (20.1 ps on
out_ready's falling hold in func at the slow corner)::

    compare_arcs: FAIL, capture slow apb_paddr[2] hold fall: late and early models 2.349 ns, flat with derates 2.368 ns
    compare_arcs: FAIL, bist slow in_valid hold fall: late and early models 2.475 ns, flat with derates 2.489 ns

The cause within the timer was not traced. The checks are now dropped from
the file, so the timer computes them from the slews as in the flat block, and
those arcs agree to 0.0 ps.

The hand-off test compares port arcs in every mode and corner, where it
compared the func and shift modes at the slow corner only. The flat block is
timed without and then with the SDC's own derates. The model without
variation is read alone, and the late and early models together with
``read_liberty -max`` and ``-min``, under the SDC's derates with a derate of 1
on the block instance, as the integration notes tell a top to do. The port
bist_en was tried in bist mode first and dropped, because its synchronizer
bound makes the flat figure a different quantity.

Results
-------

Differences in ps on the compared ports (setup, hold and clock to output at
10 fF, rising and falling). The column without variation leaves out the
earliest clock to output, which that model does not give. The before column
is release 1.2's model, the same file as this run's model without variation,
against the flat block with derates.

======== ======== ===== ========================= ========================== ===========================
mode     corner   arcs  without variation         before, with variation     after, late and early
======== ======== ===== ========================= ========================== ===========================
func     slow     40    0.4                       223                        0.4
func     typ      40    0.6                       146                        0.6
func     fast     40    0.4                       98                         0.4
shift    slow     24    0.5                       264                        0.5
shift    typ      24    0.5                       167                        0.5
shift    fast     24    0.5                       112                        0.5
capture  slow     36    0.5                       258                        0.5
capture  typ      36    0.6                       161                        0.6
capture  fast     36    0.4                       107                        0.4
bist     slow     32    2.1                       252                        2.2
bist     typ      32    2.0                       158                        2.1
bist     fast     32    2.0                       104                        2.1
======== ======== ===== ========================= ========================== ===========================

::

    compare_arcs: 396 arcs in 12 modes and corners, the models within 10 ps of the flat block, the late and early models with the derates on
    handoff-test: PASS, every view of build/handoff-ocv/c5 read back (109 s)

Before the fix the smallest miss was 20 ps (test_phase at the fast corner) and
the largest 264 ps (scan_out[7] at the slow corner). The worst differences
after it, about 2 ps on bist_fail and bist_done, are already in the model
without variation, and come from the clock-to-output table's load axis. The
earliest clock to output of the model without variation is up to 8.4 ps late
(apb_prdata[7] and apb_pready at the slow corner).

The whole target took 6 minutes 19 seconds on four threads, the read-back
109 s of it. Each model session took about 55 s alone, of which the SDF
written, scaled and read back takes about 17 s and the second model 17 s.

The comparison was seen to fail on a copy of the views whose late and early
models were the models without variation under the late and early library
names (``build/handoff-ocv/bad``). Every one of the 396 arcs failed::

    compare_arcs: func     slow      40           0.4               223                  223.2
    compare_arcs: FAIL, func slow in_data[5] setup rise: late and early models -2.444 ns, flat with derates -2.230 ns
    handoff-test: FAIL in compare_arcs (105 s)

Not checked
-----------

- The insertion arcs of the late and early models were not compared with the
  flat block. They are 1.05 and 0.95 times the model's without variation
  (core_clk at the slow corner, 3.674 to 3.857 ns and 2.599 to 2.469 ns), as
  uniform derates give.
- The test compares 6 to 10 ports in each mode, not every arc of the models.
- The clock-to-output tables were compared at 10 fF only. Their load
  dependence is the driver's table scaled by the derate, which leaves out the
  change of the wire delay with the load.
- ``flow/constraints/shift.sdc`` was being changed in the working tree during
  this run (held inputs bound to their endpoints). The shift SDCs were
  written from that version. The shift models without variation came out the
  same as release 1.2's.
- No top-level run used the late and early models beyond the one-instance
  top of the test, and no other timer than OpenSTA read them.
