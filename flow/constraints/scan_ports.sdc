# Scan ports and test phase

# chains 2g and 2g+1 against shift_clk g
foreach group {0 1 2 3} {
  set shift_outside [at_mean_arrival shift_clk$group]
  set first [expr {2 * $group}]
  set second [expr {$first + 1}]
  set chain_inputs [get_ports "scan_in\[$first\] scan_in\[$second\]"]
  set chain_outputs [get_ports "scan_out\[$first\] scan_out\[$second\]"]

  set_input_delay -max 16.0 {*}$shift_outside $chain_inputs
  set_input_delay -min 0.0 {*}$shift_outside $chain_inputs
  set_output_delay -max 16.0 {*}$shift_outside $chain_outputs
  set_output_delay -min 0.0 {*}$shift_outside $chain_outputs
}

# test phase flag against test_clk
set test_outside [at_mean_arrival test_clk]
set_output_delay -max 5.0 {*}$test_outside [get_ports test_phase]
set_output_delay -min 0.0 {*}$test_outside [get_ports test_phase]
