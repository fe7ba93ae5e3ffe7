# Scan ports outside shift

# Case analysis: the scan inputs are held, and with scan_en low no register
# loads them. The kit's scan registers check SCD whatever SCE is.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Case analysis: test_phase stays high while scan_en holds the ring at 0001
# through its asynchronous set and clears, which the timer does not follow
# through a register.
set_case_analysis 1 [get_ports test_phase]

# scan outputs on core_clk, with the output link's budget
set scan_idle_outside [at_mean_arrival core_clk]
set_output_delay -max 3.8 {*}$scan_idle_outside [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$scan_idle_outside [get_ports {scan_out[*]}]
