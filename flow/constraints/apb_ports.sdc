# APB ports

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay -max 10.0 {*}$apb_outside $apb_inputs
set_input_delay -min 0.0 {*}$apb_outside $apb_inputs
set_output_delay -max 10.0 {*}$apb_outside $apb_outputs
set_output_delay -min 0.0 {*}$apb_outside $apb_outputs
