# Scan capture mode

# Find the shared files beside this one, or in the flow folder when the flow
# reads a copy from its results.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints core_clk.sdc]]} {
  set constraints [file join $::env(MOCO_FLOW_DIR) constraints]
}

# Clock: core_clk reaches every register through the group and APB
# multiplexers.
source [file join $constraints core_clk.sdc]

# Case analysis: test_mode high and scan_en low select core_clk at every
# clock multiplexer and bypass both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Case analysis: bist_en is held low through a scan test.
set_case_analysis 0 [get_ports bist_en]

# Case analysis: test_clk and apb_clk are stopped low in capture.
set_case_analysis 0 [get_ports {test_clk apb_clk}]

source [file join $constraints environment.sdc]

# ports by interface
source [file join $constraints link_ports.sdc]
source [file join $constraints bist_ports.sdc]

# APB pins on core_clk, with the input and output links' budgets
set capture_outside [at_mean_arrival core_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -max 3.3 {*}$capture_outside $apb_inputs
set_input_delay -min 0.0 {*}$capture_outside $apb_inputs
set_output_delay -max 3.8 {*}$capture_outside $apb_outputs
set_output_delay -min 0.0 {*}$capture_outside $apb_outputs

# scan ports outside shift
source [file join $constraints scan_idle.sdc]

# Resets reach every register through the bypass here, with the same bound.
source [file join $constraints reset_ports.sdc]
