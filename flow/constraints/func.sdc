# Functional mode

# Find the shared files beside this one, or in the flow folder when the flow
# reads a copy from its results.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints core_clk.sdc]]} {
  set constraints [file join $::env(MOCO_FLOW_DIR) constraints]
}

# clocks
source [file join $constraints core_clk.sdc]
source [file join $constraints apb_clk.sdc]

# Case analysis: test_mode and scan_en are static pins, both low here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Case analysis: bist_en is low outside the memory test. Its rise and fall
# pass the same synchronizer, which bist mode times with a bound.
set_case_analysis 0 [get_ports bist_en]

# Case analysis: test_clk is stopped low outside shift.
set_case_analysis 0 [get_ports test_clk]

source [file join $constraints environment.sdc]

# ports by interface
source [file join $constraints link_ports.sdc]
source [file join $constraints apb_ports.sdc]
source [file join $constraints bist_ports.sdc]
source [file join $constraints scan_idle.sdc]

# asynchronous inputs and crossings
source [file join $constraints reset_ports.sdc]
source [file join $constraints apb_handshake.sdc]
