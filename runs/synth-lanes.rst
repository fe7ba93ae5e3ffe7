First synthesis and the lane count
==================================

The whole RTL was synthesized with the flow's Yosys script (slang front end,
``ABC_AREA = 1``, slow-corner library) once for each lane count, at commit
where the tracker, correlator and rotator lanes first joined the top level.
Command, from the project root::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=build/lead/lN \
         FLOW_VARIANT=lN LANES=N NUM_CORES=4 synth

Cell counts from ``synth_stat.txt``. Buffers are the ones that ABC inserts,
which the floorplan step removes (``REMOVE_ABC_BUFFERS = 1``) and repair adds
back where they are needed.

====== ============ ======== ============================ ======================
LANES  all cells    buffers  cells without buffers, macros standard-cell area um2
====== ============ ======== ============================ ======================
2      42,623       9,582    33,029                       586,900
1      32,517       6,875    25,630                       457,700
====== ============ ======== ============================ ======================

Both include the 12 macros (956,600 um2). The two-lane build comes nearest
the planned 32,000 cells (3.2% over, without ABC's buffers), so ``LANES = 2``
is kept, as planned. The one-lane build would be 20% under. Nothing was added
or removed to approach the figure.

About 3,930 of the cells are flip-flops (``sg13g2_dfrbpq_1``) and 86 are clock
gates. The readout's output buffer and the two lanes are the largest part, as
the plan estimated.
