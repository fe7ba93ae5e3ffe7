# Hand-off parasitics

source [file join [file dirname [info script]] corners.tcl]
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set start [clock seconds]

# extract once with the kit's rules
read_db $::env(HANDOFF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal [file join $work moco_nominal.spef]
write_spef $nominal
puts "parasitics: extracted in [expr {[clock seconds] - $start}] s"

# Scale the capacitance unit in the header for each RC corner. Resistance
# stays as extracted, as in sign-off.
dict for {corner settings} $corners {
  set scale [dict get $settings scale]
  set source [open $nominal r]
  set target [open [file join $out moco_$corner.spef] w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "parasitics: no '*C_UNIT 1 PF' line in the header of $nominal"
  }
  puts "parasitics: moco_$corner.spef, capacitance x $scale"
}
file delete $nominal
