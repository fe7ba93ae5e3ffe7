Design review
=============

The block plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan followed and
added DR-9 to DR-13. DR-14 is a fault of release 1.3's APB bridge, fixed in
release 1.4. DR-15 to DR-19 are faults found in the plan of release 1.5's
clock work before it began, and DR-20 one found in its first release run.
Each row gives the failing case, its severity, the fix and
the bench run or flow check that covers it. Bench runs are named by their
``+test=`` argument (see the verification guide, section Testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two lanes at full rate. The readout trails the writer by one TDM cycle
       and about 60 cycles, so for the last beats of a readout the writer
       already writes the next cycle's slot 0 in the same half. A readout that
       reads the writer's other half returns the wrong cycle.
     - high
     - The readout keeps its own cycle count and reads the half of that count.
     - bench ``workload``, every beat of several back-to-back cycles compared
   * - DR-2
     - One coefficient set. The next cycle's coefficients load about 54 cycles
       after its last beat, so a sink pause in slot 2 rotates the rest of the
       cycle by the next cycle's phase.
     - high
     - Two coefficient sets, one for each half, selected by the readout's half.
     - bench ``stall``, out_ready low across a cycle boundary while the next
       cycle completes
   * - DR-3
     - The writer runs ahead of the readout: with one lane the latency grows to
       about 2,565 cycles, and with two lanes a single 60-cycle stall leaves a
       latency of 120 for good.
     - high
     - The writer is paced by the schedule counter of ``4 / LANES`` cycles, and
       the last beat of a cycle waits until the previous readout has at most
       96 cycles of beats left.
     - bench ``stall`` (latency back within 111 after the stall),
       latency_cycles of the one-lane build: 63 (``make lanes``, tests/lanes/run.sh)
   * - DR-4
     - Mean of the pair angles folded at half a turn, and an empty sum taken as
       a measurement (threshold 0 with zero data).
     - high
     - Wrapped errors averaged on the short arc (see DR-9), one pair's error
       alone, zero with none; a pair counts only with a counted bin and a sum
       that is not zero.
     - bench ``phase`` (steps of +179 and -179 degrees, empty pairs)
   * - DR-5
     - scan_en as a timed port that also selects the clocks gives about -7 ns
       of slack in shift, and a divider whose outputs rest high gives extra
       edges when scan_en changes.
     - high
     - scan_en is a static mode pin held by case analysis. Each shift clock is
       a clock gate on test_clk enabled by a ring counter, so all four rest
       low.
     - shift and capture modes at sign-off, and the scan shift simulation on
       the final netlist (``tests/scan/run.sh``, 16 random rounds of shift,
       capture and shift and 48 rounds whose loads open every clock gate,
       passed in the release run)
   * - DR-6
     - bist_en switches A_BIST_EN while the writer or readout accesses the
       macro, against the datasheet's idle-cycle rule, and March data leaves
       as output beats.
     - medium
     - bist_en is synchronized, the datapath stops, A_MEN stays low a cycle,
       A_BIST_EN rises from a register and A_BIST_MEN stays low one more
       cycle. Exit reverses this and restarts the datapath.
     - assertion in moco_sram_512x32, bench ``bist`` in mid-traffic, and the
       memory-test simulation on the final netlist (``tests/mbist/run.sh``),
       which checks the idle cycles at every macro and finds two injected
       faults. In scan shift, scan_en holds A_MEN and A_BIST_MEN low.
   * - DR-7
     - 40-bit pair sums overflow at full scale and read 180 degrees instead
       of 0.
     - medium
     - 33-bit product parts, a 32-bit unsigned magnitude compare and 41-bit
       sums.
     - bench ``fullscale``, model self-test
   * - DR-8
     - The macro's pins are on its bottom edge, so the orientations of the
       plan put every pin against the die edge.
     - medium
     - North row at R0 and south row at MX, both with pins facing the band.
     - ``flow/check_placed.py`` in CI
   * - DR-9
     - Both pair errors wrapped separately. From ``p = 0`` with pair steps of
       170 and 190 degrees the errors are +170 and -170, their mean is 0, and
       the loop stays locked half a turn away.
     - high
     - ``err = wrap16(wrap16(e1 - p) + (wrap16(e2 - e1) >>> 1))``, the pair
       angles averaged on their short arc before ``p`` is taken off.
     - bench ``phase`` (acquisition from ``p = 0``), model self-test
   * - DR-10
     - A core reset or the end of a memory test in mid-cycle. The next beat is
       slot 1, bin 100, and the plan gives the writer no rule, so it either
       sends stale beats, misaligns every later cycle or hangs.
     - high
     - After a restart the writer discards beats until slot 0, bin 0. A tag
       error abandons the cycle without output or loop update, sets
       TAG_ERROR and hunts again.
     - bench ``tags``, ``reset_core``, ``bist``
   * - DR-11
     - The scan ports are timed against the divided shift clocks, but no port
       shows their phase, and the ring counter's start is undefined, so a
       tester one test_clk period off loads wrong bits while timing signs off.
     - high
     - The ring is held at 0001 while scan_en is low, so the first test_clk
       edge of a shift gives shift_clk0, and the output ``test_phase`` shows
       ring bit 0 with a budget against test_clk.
     - bench ``reset_min`` (test_phase sequence), shift mode at sign-off, the
       scan shift simulation (``tests/scan/run.sh``, which checks test_phase
       before each shift_clk0 edge)
   * - DR-12
     - An APB reset alone while a request sits in the core's synchronizer
       clears the held address and data, so the core writes a wrong value;
       a core reset alone clears the read data while the acknowledge crosses.
     - high
     - The held address, data and read data have no reset and are loaded only
       for a new access, a new access starts only after the old acknowledge
       has fallen, and each reset's outcome and minimum length are specified.
       After a core reset the core serves no request until it has seen req
       low (core_ready), and the bridge drops and reopens a request that it
       has no acknowledge for, so the read data holds from the acknowledge
       until the bridge has dropped req.
     - bench ``reset_apb``, ``reset_core``, ``reset_min``; ``make
       handshake`` (the read data held while the bridge may take it, with
       core resets swept in length and place) and ``make handshake-mutants``
   * - DR-13
     - Settings written during cycle n reach the correlator's last bins and the
       loop filter of cycle n, which a model by TDM cycle does not do.
     - medium
     - Settings are copied when a cycle's first beat is accepted and become
       active after the previous cycle's loop update, so a cycle uses one set
       throughout.
     - bench ``apb`` (the settings case)
   * - DR-14
     - The APB bridge never reads PENABLE. With a setup phase longer than the
       handshake (in the bench from 5 or 6 apb_clk cycles on, depending on
       the phase between the clocks) it raises PREADY in the setup phase and
       opens the same access a second time, so a write lands twice
       and a tag error raised between the two clears of STATUS is lost. When
       the master drops PSEL while the bridge waits for the core (a master
       reset) and starts a new transfer, that transfer gets the old access's
       answer.
     - high
     - The bridge opens a request only in a setup phase, or in the access
       phase of a transfer whose setup phase came while the previous
       acknowledge was high or the bridge was in reset, and raises PREADY
       only in the access phase of the access it answers. An abandoned access
       is finished at the core and its answer dropped.
     - bench ``apb_phases``, parts long_setup, single_landing, abandon,
       abandon_sweep, back_to_back and no_setup, the PREADY phase check in
       every run, ``reset_apb`` and ``reset_min`` (a transfer under way when
       apb_rst_n rises), and ``tests/apb/mutants.sh``
   * - DR-15
     - A clock-tree trial judged for skew on the placement estimate is
       chosen by the estimate's error: the estimate at the tree stage read
       0.177 ns where the routed tree of the same run gave 0.411 ns.
     - medium
     - Trials are judged for power at the tree and global-route stages, with
       the workload's activity on each database, and for skew and insertion
       delay only on a detailed-routed extraction.
     - runs/clock-power.rst, section Trials; ``flow/diagnose/clock_power.tcl``
   * - DR-16
     - A new clock gate that takes one term of a register's load enable
       passes the bench, equiv and rtl, since all three read the new RTL.
     - high
     - The final netlist is also proved equivalent to the netlist
       synthesized from release 1.4's RTL, with clock gates proved as
       enables.
     - ``make equiv14`` (``signoff/equiv14.toml``), seen to fail on release
       1.3's layout, passed in release 1.5's release run
   * - DR-17
     - In capture the APB bridge's registers take core_clk through their own
       multiplexer and branch, and no skew figure covered them, while
       capture has the block's lowest hold.
     - medium
     - The skew check judges capture over every sink of core_clk against the
       func limit, and the flow balances the APB tree in capture as well as
       in shift (``CLOCK_BALANCE_APB_CAPTURE``).
     - ``flow/checks/skew.tcl`` (capture), 0.447 ns on release 1.4, 0.198 ns
       on release 1.5, 0.363 ns on release 1.6 and 0.263 ns on release 1.7
   * - DR-18
     - The routed-database ECO stops at its own margins of +0.25 and +0.065
       ns and sign-off has read up to 6 ps lower, so bars at those figures
       fail with no design change.
     - medium
     - The ECO's margins are +0.26 ns setup and +0.075 ns hold, 10 ps above
       the bars.
     - ``flow/config.mk`` (ECO_SETUP_SLACK_MARGIN, ECO_HOLD_SLACK_MARGIN);
       release 1.5's sign-off read setup +0.268 ns and hold +0.069 ns
   * - DR-19
     - Taking the frozen section out of the main configuration leaves the
       spare trial's configuration, which only includes it, with nothing to
       judge (N/A rather than PASS).
     - medium
     - The frozen section and the base variable are in the spare trial's
       configuration.
     - ``signoff/spare_trial.toml``; ``--only frozen`` passes on release
       1.4's layout against base13 and is N/A from ``signoff/moco.toml``;
       ``make spare-trial VARIANT=t8`` passed frozen on release 1.5's layout
   * - DR-20
     - The routed database's ECO timed the port budgets against the
       reference pin that the tree stage had chosen as the register nearest
       the mean clock arrival. After the ECO's clock balancing, sign-off
       chose another register and read hold +0.052 ns on in_data ports where
       the ECO had repaired to +0.075 ns (trial t7).
     - medium
     - The ECO starts from the placement's constraints and sources the flow's
       constraints once the extraction is read, as the tree stage does.
     - runs/release-1.5.rst; sign-off hold of trial t8 and of release 1.5,
       +0.069 ns
