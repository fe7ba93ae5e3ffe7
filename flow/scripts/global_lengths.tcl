# Global-route length of each net by layer, and its via count
#
# Usage: openroad -exit -no_init global_lengths.tcl, with GLOBAL_DB (a
# global-routed database), GLOBAL_GUIDES (its route.guide) and GLOBAL_OUT
# set. Writes the lines of wire_lengths.py (name, type, Layer=um, vias) for
# fit_layer_rc.py.
read_db $::env(GLOBAL_DB)
source [file join [file dirname [info script]] layers.tcl]
read_guides $::env(GLOBAL_GUIDES)
set block [ord::get_db_block]
set names {}
set kinds [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend names [$net getName]
    dict set kinds [$net getName] [$net getSigType]
  }
}
set csv $::env(GLOBAL_OUT).csv
report_wire_length -net $names -global_route -verbose -file $csv
set in [open $csv]
set header [regexp -all -inline {\S+} [gets $in]]
set out [open $::env(GLOBAL_OUT) w]
set written 0
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "grt:"} {
    continue
  }
  set name [lindex $words 1]
  set fields {}
  foreach column $header value $words {
    if {[regexp {^((Top)?Metal\d)_wl$} $column -> layer] && $value ne "" && $value > 0} {
      lappend fields "$layer=$value"
    }
  }
  set kind SIGNAL
  if {[dict exists $kinds $name]} {
    set kind [dict get $kinds $name]
  }
  puts $out "$name\t$kind\t[join $fields]\t[lindex $words [lsearch -exact $header #vias]]"
  incr written
}
close $in
close $out
if {$written == 0} {
  utl::error FLW 941 "no global-route lengths in $csv"
}
puts "global_lengths: $written nets"
