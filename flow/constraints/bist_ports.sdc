# Memory test status

# read on core_clk with the output link's budget
set bist_outside [at_mean_arrival core_clk]
set bist_status [get_ports {bist_done bist_fail}]
set_output_delay -max 3.8 {*}$bist_outside $bist_status
set_output_delay -min 0.0 {*}$bist_outside $bist_status
