# Resets

# Bound each asynchronous reset to one core_clk period, the shortest clock it
# reaches, so that a release lands on every stage it drives within one cycle.
# Assertion is asynchronous, so the hold side is left out.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Same bound for the APB reset, whose synchronizer sits beside the core's.
# Assertion is asynchronous, so the hold side is left out.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
