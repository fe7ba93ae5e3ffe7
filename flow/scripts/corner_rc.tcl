# Corner parasitics

# Give each corner the layer and wire RC with the capacitance scaled as
# sign-off extracts it: the kit's extraction rules are nominal, and sign-off
# times the slow corner at 1.12 and the fast corner at 0.88 times their
# capacitance, resistance unchanged. Repair at nominal RC closed at -0.02 ns
# and signed off at -0.438 ns (full pass 3).
#
# The nominal values are the platform's setRC.tcl, overridden layer by layer
# by LAYER_RC_FIT, which fit_layer_rc.py fits to the kit's extraction of a
# routed run of this block. The platform's values (Metal5 0.086 fF/um,
# Metal2 2.5 ohm/um) left the global route's estimate up to 0.9 ns off at
# single endpoints (runs/corners.rst).
proc corner_rc_lines {file_name} {
  set stream [open $file_name]
  set lines [lsearch -all -inline -regexp [split [read $stream] "\n"] {^\s*set_(layer|wire)_rc\s}]
  close $stream
  if {[llength $lines] == 0} {
    utl::error FLW 940 "No set_layer_rc or set_wire_rc in $file_name"
  }
  return $lines
}

set rc_lines [corner_rc_lines $::env(PLATFORM_DIR)/setRC.tcl]
if {[info exists ::env(LAYER_RC_FIT)] && $::env(LAYER_RC_FIT) ne ""} {
  set rc_lines [concat $rc_lines [corner_rc_lines $::env(LAYER_RC_FIT)]]
  puts "corner_rc: layer RC of [file tail $::env(LAYER_RC_FIT)] over the platform's"
}

foreach corner $::env(CORNERS) {
  set factor [expr {$::env(RC_CAP_FACTOR_[string toupper $corner])}]
  foreach line $rc_lines {
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $factor}]
    }
    {*}$words -corner $corner
  }
  puts "corner_rc: $corner at [format %.2f $factor] times the nominal capacitance"
}
