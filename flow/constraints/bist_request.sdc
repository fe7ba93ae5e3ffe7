# Memory test request

# Bound bist_en to one core_clk period into its synchronizer in moco_mbist.
# It is asynchronous, and its fall ends the memory test. Hold is left out
# because the synchronizer takes it at any time.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports bist_en]
set_false_path -hold -from [get_ports bist_en]
