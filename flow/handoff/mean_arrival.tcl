# Mean clock arrival at the registers, one mode at one corner
#
# openroad -exit -no_init mean_arrival.tcl with HANDOFF_DB (final database),
# HANDOFF_VIEWS (the hand-off folder with its SPEF), HANDOFF_MODE and
# HANDOFF_CORNER set. The mode's constraints give the port budgets against
# this mean; it is the sign-off command's own procedure, which they source.
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
foreach library [dict get $corners $corner liberty] {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef [file join $::env(HANDOFF_VIEWS) moco_$corner.spef]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints $mode.sdc]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[string match shift_clk* $name] || $name in {core_clk apb_clk}} {
    puts "MEAN\t$mode\t$corner\t$name\t[format %.3f [mean_clock_arrival $name]]"
  }
}
