# Drivers, loads and derates

# neighbours' drivers and loads, clock pins included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation, 5% each way
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
