# Test of flow/eco/wire_transfer.tcl on a routed database
#
#   openroad -no_init -exit tests/eco/wire_transfer.tcl  with WIRE_TEST_DB
#   (a routed .odb) and WIRE_TEST_DIR (a scratch folder)
#
# 1. Every routed net's wire is dumped, destroyed and loaded again; the DEF
#    written before and after must be equal, and so must the dumps.
# 2. Bad inputs must stop the load: an unknown operation, a net that still
#    has a wire, a net that does not exist, a via that does not exist, a
#    rule without a path; and the dump of a net that does not exist.

source [file join [file dirname [info script]] .. .. flow eco wire_transfer.tcl]
set dir $::env(WIRE_TEST_DIR)
file mkdir $dir
read_db $::env(WIRE_TEST_DB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "wire_transfer test: FAIL $message"
  incr ::failures
}
proc text_of {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# 1. Round trip
set names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
write_def $dir/before.def
wire_transfer::dump_wires $block $names $dir/before.txt
foreach name $names {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set loaded [wire_transfer::load_wires $block $dir/before.txt]
write_def $dir/after.def
wire_transfer::dump_wires $block $names $dir/after.txt
if {[llength $loaded] != [llength $names]} {
  fail "loaded [llength $loaded] of [llength $names] nets"
}
# The DEF's header carries the date
regsub {^.*?\nDESIGN } [text_of $dir/before.def] {} before
regsub {^.*?\nDESIGN } [text_of $dir/after.def] {} after
if {$before ne $after} {
  fail "the DEF differs after the round trip ($dir/before.def, $dir/after.def)"
}
if {[text_of $dir/before.txt] ne [text_of $dir/after.txt]} {
  fail "the dump differs after the round trip"
}
puts "wire_transfer test: round trip of [llength $names] routed nets, DEF equal: [expr {$before eq $after}]"

# 2. Bad inputs, each on the first routed net
set name [lindex $names 0]
set good [split [string trim [text_of $dir/before.txt]] "\n"]
set first {}
foreach line $good {
  if {[lindex $line 0] eq "net" && [llength $first] > 0} {
    break
  }
  lappend first $line
}
proc bad_case {label lines destroy expected} {
  set file $::dir/bad_$label.txt
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
  set net [$::block findNet $::name]
  if {$destroy && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[catch {wire_transfer::load_wires $::block $file} message]} {
    if {[string match $expected $message]} {
      puts "wire_transfer test: bad input '$label' stopped the load: $message"
    } else {
      fail "bad input '$label' stopped the load with another message: $message"
    }
  } else {
    fail "bad input '$label' was loaded"
  }
  # Put the good wire back for the next case
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set stream [open $::dir/restore.txt w]
  puts $stream [join $::first "\n"]
  close $stream
  wire_transfer::load_wires $::block $::dir/restore.txt
}
bad_case unknown_op [linsert $first 2 [list arc 1 2 3]] 1 "*unknown line*"
bad_case has_wire $first 0 "*already has a wire*"
bad_case no_net [lreplace $first 0 0 [list net no_such_net]] 1 "*no net no_such_net*"
set via_line [lsearch -inline -regexp $first {^tech_via }]
if {$via_line eq ""} {
  fail "the first net has no via to spoil"
} else {
  set at [lsearch -exact $first $via_line]
  bad_case no_via [lreplace $first $at $at [list tech_via [lindex $via_line 1] NoSuchVia]] 1 "*no technology via NoSuchVia*"
}
bad_case rule_alone [linsert $first 1 [list rule CTS_NDR_0 Metal2]] 1 "*rule without a path*"
if {[catch {wire_transfer::dump_wires $block [list no_such_net] $dir/bad_dump.txt} message]
    && [string match "*no net no_such_net*" $message]} {
  puts "wire_transfer test: the dump of a missing net stopped: $message"
} else {
  fail "the dump of a missing net did not stop as expected"
}

if {$failures > 0} {
  puts "wire_transfer test: FAIL, $failures failures"
  exit 1
}
puts "wire_transfer test: PASS"
