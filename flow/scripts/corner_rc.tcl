# Corner parasitics

# Give each corner the platform's layer and wire RC with the capacitance
# scaled as sign-off extracts it: the kit's extraction rules are nominal,
# and sign-off times the slow corner at 1.12 and the fast corner at 0.88
# times their capacitance, resistance unchanged. Repair at nominal RC closed
# at -0.02 ns and signed off at -0.438 ns (full pass 3).
set rc_stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [lsearch -all -inline -regexp [split [read $rc_stream] "\n"] {^\s*set_(layer|wire)_rc\s}]
close $rc_stream
if {[llength $rc_lines] == 0} {
  utl::error FLW 940 "No set_layer_rc or set_wire_rc in the platform's setRC.tcl"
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
