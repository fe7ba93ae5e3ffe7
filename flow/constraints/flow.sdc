# Flow constraints, all modes at once

# Find the shared files beside this one, or in the flow folder when the flow
# reads a copy from its results.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints core_clk.sdc]]} {
  set constraints [file join $::env(MOCO_FLOW_DIR) constraints]
}

# Clocks of every mode. test_mode and scan_en stay free, so that the group
# multiplexers pass the shift clocks as well and shift paths get hold repair.
source [file join $constraints core_clk.sdc]
source [file join $constraints apb_clk.sdc]
source [file join $constraints test_clk.sdc]

# Clock groups: the functional clocks and the test clocks share the group
# multiplexers but never run together, since the tester stops one set before
# it starts the other.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk apb_clk}] \
  -group [get_clocks {test_clk* shift_clk*}]

source [file join $constraints environment.sdc]

# ports by interface, functional and shift budgets together
source [file join $constraints link_ports.sdc]
source [file join $constraints apb_ports.sdc]
source [file join $constraints bist_ports.sdc]
source [file join $constraints scan_ports.sdc]

# APB pins also against core_clk, which clocks the APB registers in capture
set capture_outside [at_mean_arrival core_clk]
set_input_delay -add_delay -max 3.3 {*}$capture_outside $apb_inputs
set_input_delay -add_delay -min 0.0 {*}$capture_outside $apb_inputs
set_output_delay -add_delay -max 3.8 {*}$capture_outside $apb_outputs
set_output_delay -add_delay -min 0.0 {*}$capture_outside $apb_outputs

# False path: the APB registers take apb_clk in func and core_clk in
# capture, never both, so a path that meets the two clocks at them is false.
set apb_registers [get_cells {u_apb_bridge.* u_apb_reset_sync.*}]
set apb_register_inputs [get_pins -of_objects $apb_registers -filter "direction == input"]
set apb_register_outputs [get_pins -of_objects $apb_registers -filter "direction == output"]
set_false_path -from [get_clocks apb_clk] -through $apb_register_inputs -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through $apb_register_outputs -to [get_clocks apb_clk]

# False path: the APB pins carry the capture budget only into registers on
# core_clk, and the functional budget only into registers on apb_clk.
set_false_path -from [get_clocks core_clk] -through $apb_inputs -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -through $apb_outputs -to [get_clocks core_clk]

# asynchronous inputs
source [file join $constraints reset_ports.sdc]
source [file join $constraints bist_request.sdc]

# Bound the APB handshake as in func, but only where apb_clk launches into
# core_clk or back. In capture the same registers share core_clk and keep
# their hold checks.
set request_outputs [get_pins {u_apb_bridge.req*/Q}]
set answer_outputs [get_pins {u_regs.ack*/Q u_regs.core_ready*/Q}]
if {[llength $request_outputs] != 46 || [llength $answer_outputs] != 35} {
  error "flow.sdc: [llength $request_outputs] request and [llength $answer_outputs] answer registers, not 46 and 35"
}
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks apb_clk] -through $request_outputs -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -through $request_outputs -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -through $answer_outputs -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -through $answer_outputs -to [get_clocks apb_clk]

# Bound the static test pins to one shift period. The test protocol changes
# them only while the clocks are stopped low and waits a shift period before
# the next edge. The minimum of 0 keeps their endpoints' hold checks.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_min_delay 0.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
