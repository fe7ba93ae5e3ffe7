Grid TopVia1 faults
===================

Full pass 3 signed off with 300 TopVia1 faults (175 TV1.a, 125 TV1.b) in the
grid, where TopMetal1 straps cross Metal5 straps::

    drc  rule/TV1.a  175 markers
    drc  rule/TV1.b  125 markers

Cause
-----

pdngen makes the kit's own TopVia1 cut, 0.42 um on a 0.84 um pitch, from the
technology LEF's generated via rule. There were no oversized cuts. The
faulty shapes are two cut arrays laid over each other. pdn.tcl put every
Metal5 strap over a Metal1 rail of its own net, so at each crossing under a
TopMetal1 strap the rail's Metal1-to-TopMetal1 stack and the Metal5 connect
each placed a row of six cuts on the same line. At marker (3377, 824)::

    VDD via5_6_5800_440_1_6_840_840   box 3375.32 823.41 3381.12 824.67   rail stack
    VDD via5_6_6000_2000_1_6_840_840  box 3375.32 823.04 3381.32 825.04   Metal5 connect

pdngen centres each array on its own overlap. Where the rail spans the whole
TopMetal1 strap the two arrays coincide, which is harmless but doubles about
11,600 cuts. Where a rail ends under a TopMetal1 strap, the stack's overlap
is narrower, its array shifts by 0.08 to 0.26 um, and each pair of cuts
merges into one shape 0.50 to 0.675 um wide with gaps of 0.32 or 0.34 um.
That happens at four places, not only at the east end:

============ ============================================ ===============
x (um)       why the rail ends there                       faults
============ ============================================ ===============
422.72       VSS strap added in the west macro channel     72 a, 60 b
873.75       west edge of banks 0 and 2                    12 a
2924.25      east edge of banks 1 and 3                    13 a
3375.32      VDD strap added in the east macro channel     78 a, 65 b
============ ============================================ ===============

Fix
---

Each Metal5 strap is now centred between two rails (an offset of 1.5 rows),
with VDD and VSS four rows apart, so the two arrays of a crossing lie 1.89 um
apart and never overlap. Pitch, width and strap count are unchanged. pdn.tcl
stops (FLW 902) if a strap is wider than 2.68 um, where it would come within
the Metal5 spacing of the rail stacks' pads.

Two other fixes were tried on the floorplan grid and dropped.
``-fixed_vias`` with the kit's TopVia1 via passed the via rules, but pdngen
then left out the rail stacks (over 1,000 PDN-0110 warnings, 16,284 TopVia1
cuts in place of about 62,000). ``-cut_pitch`` applies only to parallel
layers.

Figures
-------

The grid of the floorplan stage (variant pdndev, 2_floorplan.odb) was
streamed alone and checked with the kit's Via2 to TopVia2 rule tables, cut
from the kit's deck in a scratch folder for this diagnosis and not kept in
the project, since sign-off runs the whole deck. Its 300 markers before the
fix were the same 300 that sign-off found.

===================== ========= =======
grid                  before    after
===================== ========= =======
TV1.a / TV1.b         175 / 125 0 / 0
TV1.c / TV1.d         0 / 0     0 / 0
Via2 to Via4          0         0
TopVia1 shapes        62,160    62,148
merged TopVia1 shapes 50,579    62,148
===================== ========= =======

Both grids, put on the placed database of full pass 3, passed
``check_power_grid`` on VDD and VSS. The sign-off result of the whole flow
with this grid is in the closing run's record.
