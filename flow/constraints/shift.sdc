# Scan shift mode

# Find the shared files beside this one, or in the flow folder when the flow
# reads a copy from its results.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints core_clk.sdc]]} {
  set constraints [file join $::env(MOCO_FLOW_DIR) constraints]
}

# clocks
source [file join $constraints test_clk.sdc]

# Case analysis: test_mode and scan_en high select each group's shift clock
# at its multiplexers and put every scan register on SCD.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Case analysis: bist_en is held low through a scan test.
set_case_analysis 0 [get_ports bist_en]

# Case analysis: the resets stay released through a shift, or the chains
# would be cleared.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# Case analysis: core_clk and apb_clk are stopped low in shift.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

source [file join $constraints environment.sdc]

# Bound the functional pins to one shift period, as the static test pins.
# The tester holds the inputs and masks the outputs through a shift, and with
# scan_en high no register loads D. The inputs stay free rather than held by
# case analysis: a constant enable would stop the timer's clock at the clock
# gates, whose scan enable passes it in shift.
set held_inputs [get_ports {in_valid in_data[*] in_slot[*] in_bin[*] in_last out_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set masked_outputs [get_ports {in_ready out_valid out_data[*] out_slot[*] out_bin[*] out_last apb_prdata[*] apb_pready apb_pslverr bist_done bist_fail}]

# held input endpoints, antenna diodes aside
set held_endpoints {}
foreach pin [get_fanout -from $held_inputs -endpoints_only -flat] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
    lappend held_endpoints $pin
  }
}
if {[llength $held_endpoints] == 0} {
  error "shift.sdc: the held inputs reach no register"
}

# Bound the held inputs at the registers, clock gates and macro pins that
# they reach. With -from alone every pin without fanout ends a path, so the
# antenna diodes on the input wires, which have no check, would set the mode's
# hold figure.
set_max_delay 40.0 -ignore_clock_latency -from $held_inputs -to $held_endpoints
set_min_delay 0.0 -ignore_clock_latency -from $held_inputs -to $held_endpoints

# Bound the masked outputs at the ports. Every path to them starts at a
# register clock pin, so -to alone is enough.
set_max_delay 40.0 -ignore_clock_latency -to $masked_outputs
set_min_delay 0.0 -ignore_clock_latency -to $masked_outputs

# ports
source [file join $constraints scan_ports.sdc]
