Full pass 1
===========

Run full-1 (commit 556f58b, variant base) took the placed design of
placement run 3 through the clock tree, global routing and detailed routing
with ``make -f flow/Makefile gds``. It stopped in the ECO stage.

Clock tree
----------

The tree builder balanced core_clk with 476 delay buffers, and the registers
saw up to 5 ns of insertion delay. After the tree stage's repair the worst
setup slack was -0.338 ns and hold was met with 2,027 hold buffers (2.0% of
the area). The worst path was a bank read, from the macro's A_CLK at 4.34 ns
to its read register clocked at 3.23 ns::

    4.340 ^ g_bank[7].u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
   11.185 ^ g_bank[7].u_bank.u_sram.u_macro/A_DOUT[30] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    ...
   -0.233   slack (VIOLATED)

The macros were clocked up to 1.1 ns after their read registers, which breaks
the plan's rule that a macro's clock pin is not later than its read
registers. ``flow/scripts/macro_clock.tcl`` now moves each macro's clock pins
up its tree to 0.2 ns ahead of its read registers. On this tree it took the
worst slack from -0.338 to -0.158 ns before any repair.

Routing and ECO
---------------

Global routing had no overflow (Metal2 40%, Metal3 44%) and -0.33 ns of
setup. Detailed routing converged to 0 violations in 6 passes and the
antenna repair added 44 diodes. The extracted slack was -0.294 ns setup and
-0.131 ns hold (168 endpoints).

The first ECO script repaired 117 cells and rerouted only the 238 nets they
touched. Its detailed route failed to read the existing routes::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(30.595, 659.29) end=(30.72, 657.3), layer Metal2 on net net7414

All 2,322 nets with such routes end on off-grid macro or port pins, where the
router writes a pin extension that it cannot read back. With those nets'
routes destroyed too, the router started from 323,665 violations and still had
323,044 after two passes, so the run was stopped. The ECO stage now rebuilds
every signal route from a new global route whenever the repair changes a
cell. No GDS and no sign-off run came from this pass.
