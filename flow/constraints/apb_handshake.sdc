# APB handshake

# held request and answer registers, without the tie cells that share their names
set apb_request [get_cells -of_objects [get_pins {u_apb_bridge.req*/Q}]]
set core_answer [get_cells -of_objects [get_pins {u_regs.ack*/Q u_regs.core_ready*/Q}]]
if {[llength $apb_request] != 46 || [llength $core_answer] != 35} {
  error "apb_handshake.sdc: [llength $apb_request] request and [llength $core_answer] answer registers, not 46 and 35"
}

# Bound the request and the held access into the core to one core_clk period.
# req_write, req_addr and req_wdata are loaded with req and held while it is
# open, and the core's synchronizer shows req a full period after it can
# first sample it, so the access settles before it is used. Hold is left out
# because the synchronizer and the hold time of the access cover it.
set_max_delay 8.333 -ignore_clock_latency -from $apb_request -to [get_clocks core_clk]
set_false_path -hold -from $apb_request -to [get_clocks core_clk]

# Bound the acknowledge, core_ready and the held answer into APB by the same
# rule. ack_rdata and ack_slverr are loaded as ack rises and held until the
# bridge has dropped req, across a core reset too, because the core then
# serves nothing until it has seen req low. The bridge loads them only after
# its synchronized ack. Hold is left out for the same reason.
set_max_delay 8.333 -ignore_clock_latency -from $core_answer -to [get_clocks apb_clk]
set_false_path -hold -from $core_answer -to [get_clocks apb_clk]
