# Gate netlist from a database

read_db $::env(MOCO_ODB)
write_verilog $::env(MOCO_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(MOCO_NETLIST)"
