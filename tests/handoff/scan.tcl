# Scan chain description read-back

source [file join [file dirname [info script]] .. .. flow handoff corners.tcl]
set views $::env(HANDOFF_VIEWS)

# read the netlist
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
foreach library [dict get $corners slow liberty] {
  read_liberty $library
}
read_verilog [file join $views moco.v]
link_design moco

# Find every listed register and port in the netlist
set source [open [file join $views scan_chains.txt] r]
set chains {}
set failures {}
set seen {}
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)} $line -> chain group clock in out length]} {
    dict set chains $chain [dict create length $length count 0]
    foreach port [list $in $out] {
      if {[get_ports -quiet $port] eq ""} {
        lappend failures "chain $chain: no port $port"
      }
    }
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict with chains $chain {
      incr count
    }
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      lappend failures "chain $chain: no register $name"
    } elseif {![string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend failures "chain $chain: $name is no scan register"
    }
    if {[dict exists $seen $name]} {
      lappend failures "$name listed twice"
    }
    dict set seen $name 1
  }
}
close $source

# compare the lengths with the headers
dict for {chain entry} $chains {
  if {[dict get $entry count] != [dict get $entry length]} {
    lappend failures "chain $chain: [dict get $entry count] registers listed, length [dict get $entry length]"
  }
}
puts "scan: [dict size $chains] chains, [dict size $seen] registers found in moco.v"
if {[dict size $chains] != 8 || [llength $failures]} {
  foreach text [lrange $failures 0 9] {
    puts "scan: FAIL, $text"
  }
  puts "scan: FAIL, [dict size $chains] chains, [llength $failures] problems"
  exit 1
}
puts "scan: read back"
