# Constraints on the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

# Find endpoints, registers and clocks that the constraints leave out
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set lines [split [sta::redirect_string_end] "\n"]

# The checker lists an endpoint reached only under set_max_delay (scan_en,
# bist_en) as unconstrained too, so keep the ones without a finite slack.
set problems {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  # Skip the spare registers' clock pins, which are tied low and carry no clock
  if {[regexp {^spare_c[0-9]+_dff[0-9]+/CLK$} $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] == 1 && abs([get_property $pin slack_max]) < 1e20} {
    continue
  }
  lappend problems $name
}
if {[llength $problems] > 0} {
  puts [join [lrange $problems 0 19] "\n"]
  utl::error FLW 921 "check_constraints: [llength $problems] endpoints, registers or clocks without constraints"
}
puts "check_constraints: every endpoint constrained, every register clocked"
