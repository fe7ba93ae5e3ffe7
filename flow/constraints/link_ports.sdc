# Input and output links

set core_outside [at_mean_arrival core_clk]

# input link, north edge
set input_link [get_ports {in_valid in_data[*] in_slot[*] in_bin[*] in_last}]
set_input_delay -max 3.3 {*}$core_outside $input_link
set_input_delay -min 0.0 {*}$core_outside $input_link
set_output_delay -max 3.3 {*}$core_outside [get_ports in_ready]
set_output_delay -min 0.0 {*}$core_outside [get_ports in_ready]

# output link, south edge
set output_link [get_ports {out_valid out_data[*] out_slot[*] out_bin[*] out_last}]
set_output_delay -max 3.8 {*}$core_outside $output_link
set_output_delay -min 0.0 {*}$core_outside $output_link
set_input_delay -max 3.8 {*}$core_outside [get_ports out_ready]
set_input_delay -min 0.0 {*}$core_outside [get_ports out_ready]
