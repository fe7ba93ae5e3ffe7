First synthesis and the lane count
==================================

The whole RTL was synthesized with the flow's Yosys script (slang front end,
``ABC_AREA = 1``, slow-corner library) once for each lane count, on the RTL
of commit a4f5893.
Command, from the project root::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=build/synth-lanes/lN \
         FLOW_VARIANT=lN LANES=N NUM_CORES=4 synth

Cell counts from ``synth_stat.txt``. Buffers are the ones that ABC inserts,
which the floorplan step removes (``REMOVE_ABC_BUFFERS = 1``) and repair adds
back where they are needed.

====== ============ ======== ============================= ======================
LANES  all cells    buffers  cells without buffers, macros standard-cell area um2
====== ============ ======== ============================= ======================
2      41,337       9,201    32,124                        590,300
1      26,431       1,875    24,544                        377,300
====== ============ ======== ============================= ======================

Both include the 12 macros (956,600 um2). The two-lane build comes nearest
the planned 32,000 cells (0.4% over, without ABC's buffers), so ``LANES = 2``
is kept, as planned. The one-lane build would be 23% under. Nothing was added
or removed to approach the figure.

About 3,800 of the cells are flip-flops (``sg13g2_dfrbpq_1``) and 85 are clock
gates. The readout's output buffer and the two lanes are the largest part, as
the plan estimated.

An earlier set of the arithmetic units, with byte-wide partial products,
gave 44,839 cells at two lanes and 35,695 at one, which would have set
``LANES = 1``. The Booth-multiplier set that replaced it passes the same
bench and is the one committed.
