# Clock network power, taken apart (runs/clock-power.rst)
#
# Usage: CLOCK_POWER_SIGNOFF=DIR CLOCK_POWER_OUT=OUT openroad -exit -no_init -threads 2 clock_power.tcl
#    or: CLOCK_POWER_DB=ODB CLOCK_POWER_VCD=VCD CLOCK_POWER_PARASITICS=extract|global_routing|placement
#        CLOCK_POWER_OUT=OUT openroad ... clock_power.tcl
#
# DIR is the output folder of a sign-off run. Its power step's inputs are
# read as that step reads them: the typical Liberty and the macro's view, the
# final database, the typical extraction, the port loads and the workload's
# activity of every pin. The second form reads a flow database with the func
# constraints and the VCD of flow/checks/func_activity.sh on its netlist, for
# a trial judged before sign-off. The script then writes, to OUT:
#   groups.txt     the power report by group
#   instances.tsv  every instance: power in W (internal, switching, leakage),
#                  and the group of the sign-off power report
#   tree.tsv       every cell of the clock network from each clock port:
#                  clock, depth, role, cell, fanout, the driven net's pin and
#                  wire capacitance in pF, its transitions per cycle of
#                  core_clk, power in W, x and y in um
#   gates.tsv      every clock gate: the registers and macros behind it, the
#                  enable's duty, the gated clock's pulses per cycle
#   sinks.tsv      every register and macro clock pin: clock, the gate it is
#                  behind (or -), its Q or data-out changes per cycle
#   clock_pins.tsv with CLOCK_POWER_CLOCK_PINS=1, registers' and macros'
#                  internal power with only the clock pin toggling (the
#                  other pins held at their workload duty)
# With a sign-off folder the sum of the instances' power is checked against
# sign-off's power_mw to 0.1%, or the script fails.

set out $::env(CLOCK_POWER_OUT)
file mkdir $out
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set so ""
if {[info exists ::env(CLOCK_POWER_SIGNOFF)]} {
  set so $::env(CLOCK_POWER_SIGNOFF)
}

# Sign-off's own inputs, or a flow database with the workload's VCD
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$so ne ""} {
  read_liberty $so/power/macro0.lib
  read_db $so/layout/final.odb
  set spef $so/parasitics/typ_1p20V_25C.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $so/power/ports.sdc
  namespace eval ::so {}
  source $so/activity/activity.tcl
} else {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_db $::env(CLOCK_POWER_DB)
  read_sdc [file join $flow_dir constraints func.sdc]
  set_propagated_clock [all_clocks]
  set parasitics $::env(CLOCK_POWER_PARASITICS)
  if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    close [file tempfile extracted .spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
  } elseif {$parasitics in {placement global_routing}} {
    # the flow's own estimate: platform RC with the fitted layer and wire RC
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source [file join $flow_dir scripts layer_rc.tcl]
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
      global_route -end_incremental
    }
    estimate_parasitics -$parasitics
  } else {
    puts "clock_power: FAIL, CLOCK_POWER_PARASITICS must be extract, placement or global_routing"
    exit 1
  }
  puts "clock_power: parasitics by $parasitics"

  # Map the netlist VCD to cell pins, under the scope that holds scan_en
  set vcd $::env(CLOCK_POWER_VCD)
  set scope ""
  set stream [open $vcd]
  set path {}
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      {$scope} {lappend path [lindex $fields 2]}
      {$upscope} {set path [lrange $path 0 end-1]}
      {$var} { if {[lindex $fields 4] eq "scan_en" && $scope eq ""} { set scope [join $path /] } }
      {$enddefinitions} {break}
    }
  }
  close $stream
  if {$scope eq ""} {
    puts "clock_power: FAIL, no scope with scan_en in $vcd"
    exit 1
  }
  set connections $out/nets.connections
  set stream [open $connections w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set kind [expr {[llength [$net getBTerms]] > 0 ? "port" : "inner"}]
    puts $stream "[string map {\\ {}} [$net getName]] $kind [join $pins]"
  }
  close $stream
  puts "clock_power: [exec python3 [file join $flow_dir checks vcd_pins.py] $vcd $connections $out/pins.vcd $scope]"
  read_vcd -scope $scope $out/pins.vcd
  file delete $out/pins.vcd
  report_activity_annotation
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Transitions and duty of a pin or port in the workload
proc activity_of {name} {
  if {$::so ne ""} {
    set key [string map {\\ {} / .} $name]
    if {[info exists ::so::activity($key)]} {
      return $::so::activity($key)
    }
    return {0 ""}
  }
  set object [sta::find_pin $name]
  if {$object eq "NULL"} {
    set object [lindex [get_ports -quiet $name] 0]
  }
  if {$object eq "" || $object eq "NULL"} {
    return {0 ""}
  }
  return [lrange [get_property $object activity] 0 1]
}
proc density {name} { return [lindex [activity_of $name] 0] }
proc duty {name} { return [lindex [activity_of $name] 1] }
set core_hz [expr {[density core_clk] / 2.0}]
if {$core_hz <= 0} {
  puts "clock_power: FAIL, no activity on core_clk"
  exit 1
}

# Pin and wire capacitance of a net, from report_net
proc net_caps {net_name} {
  sta::redirect_string_begin
  report_net -digits 6 $net_name
  set text [sta::redirect_string_end]
  set pin 0
  set wire 0
  # a range (rise and fall pin capacitance differ) gives its upper end
  if {![regexp {Pin capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> pin - pin_max]
      || ![regexp {Wire capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> wire - wire_max]} {
    puts "clock_power: FAIL, cannot read the capacitance of $net_name"
    exit 1
  }
  if {$pin_max ne ""} { set pin $pin_max }
  if {$wire_max ne ""} { set wire $wire_max }
  return [list $pin $wire]
}

# Every instance's power, with the group that report_power gives it
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
array set power {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set values [sta::instance_power $inst $scene]
  set power($name) $values
  set total [expr {$total + [lindex $values 3]}]
  puts $table [join [list $name [get_property $inst ref_name] {*}$values] \t]
}
close $table
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups [open $out/groups.txt w]
puts $groups $report
close $groups
if {$so ne ""} {
  set stream [open $so/report.json]
  set json [read $stream]
  close $stream
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $json -> signoff_total]} {
    puts "clock_power: FAIL, no power_mw in $so/report.json"
    exit 1
  }
  set mine [expr {$total * 1e3}]
  puts [format "clock_power: instances sum to %.4f mW, sign-off's power_mw %.4f mW" $mine $signoff_total]
  if {abs($mine - $signoff_total) > 0.001 * $signoff_total} {
    puts "clock_power: FAIL, the sum differs from sign-off's figure by more than 0.1%"
    exit 1
  }
} else {
  puts [format "clock_power: instances sum to %.4f mW" [expr {$total * 1e3}]]
}

# Walk each clock from its port. A cell whose input pin is a register's or
# macro's clock pin ends the walk there; a clock gate, buffer, inverter or
# multiplexer passes it on through its output.
proc is_gate {master} { return [string match "sg13g2_*lgcp_*" $master] }
set tree [open $out/tree.tsv w]
puts $tree "clock\tdepth\trole\tinstance\tcell\tfanout\tbuffers_below\tsinks_below\tpin_cap_pf\twire_cap_pf\tout_per_cycle\tinternal_w\tswitching_w\tx_um\ty_um\tbehind_gate"
set sinks_out [open $out/sinks.tsv w]
puts $sinks_out "clock\tpin\tcell\tgate\tchanges_per_cycle\tx_um\ty_um"
array set gate_sinks {}
array set seen {}

# Returns {cells sinks} below a net
proc walk {clock net depth gate} {
  global tree sinks_out gate_sinks seen power dbu core_hz block
  set cells 0
  set sinks 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_antenna*" $master] || [string match "sg13g2_fill*" $master]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    set is_block [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    if {![is_gate $master] && ($is_block || ($pin ne "NULL" && [get_property $pin is_register_clock]))} {
      # a sink: note the data changes of its outputs
      set changes 0
      set outputs 0
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          set changes [expr {$changes + [density "[$inst getName]/[[$o getMTerm] getName]"]}]
          incr outputs
        }
      }
      if {$outputs > 0} { set changes [expr {$changes / $outputs / $core_hz}] }
      lassign [$inst getLocation] x y
      puts $sinks_out [join [list $clock $pin_name $master [expr {$gate eq "" ? "-" : $gate}] [format %.5f $changes] \
        [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]] \t]
      if {$gate ne ""} { lappend gate_sinks($gate) [$inst getName] }
      incr sinks
      continue
    }
    # a cell that passes the clock on
    if {[info exists seen($clock,[$inst getName])]} continue
    set seen($clock,[$inst getName]) 1
    set output ""
    foreach o [$inst getITerms] {
      if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { set output $o }
    }
    if {$output eq ""} continue
    lappend children [list $inst $master $output]
  }
  foreach child $children {
    lassign $child inst master output
    set below_gate $gate
    if {[is_gate $master]} { set below_gate [$inst getName] }
    set onet [$output getNet]
    lassign [walk $clock $onet [expr {$depth + 1}] $below_gate] c s
    set fanout 0
    foreach i [$onet getITerms] { if {[$i isInputSignal]} { incr fanout } }
    lassign [net_caps [$onet getName]] pin_cap wire_cap
    set name [$inst getName]
    lassign $power([string map {\\ {}} $name]) internal switching
    set out_name "$name/[[$output getMTerm] getName]"
    lassign [$inst getLocation] x y
    if {[is_gate $master]} {
      set role gate
    } elseif {$c == 0} {
      set role leaf
    } else {
      set role branch
    }
    puts $tree [join [list $clock $depth $role $name $master $fanout $c $s \
      [format %.6f $pin_cap] [format %.6f $wire_cap] [format %.4f [expr {[density $out_name] / $core_hz}]] \
      $internal $switching [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
      [expr {$gate eq "" ? "-" : $gate}]] \t]
    incr cells [expr {$c + 1}]
    incr sinks $s
  }
  return [list $cells $sinks]
}

foreach clock {core_clk apb_clk test_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    puts "clock_power: FAIL, no port $clock"
    exit 1
  }
  lassign [walk $clock [$bterm getNet] 0 ""] c s
  lassign [net_caps [[$bterm getNet] getName]] pin_cap wire_cap
  puts $tree [join [list $clock 0 port $clock port 0 $c $s [format %.6f $pin_cap] [format %.6f $wire_cap] \
    [format %.4f [expr {[density $clock] / $core_hz}]] 0 0 0 0 -] \t]
  puts "clock_power: $clock drives $c cells and $s clock pins"
}
close $tree
close $sinks_out

set gates [open $out/gates.tsv w]
puts $gates "gate\tcell\tsinks\tenable_duty\tgclk_pulses_per_cycle\tclk_pulses_per_cycle\tx_um\ty_um"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_gate $master]} continue
  set name [$inst getName]
  set n [expr {[info exists gate_sinks($name)] ? [llength $gate_sinks($name)] : 0}]
  lassign [$inst getLocation] x y
  puts $gates [join [list $name $master $n [duty $name/GATE] \
    [format %.4f [expr {[density $name/GCLK] / 2 / $core_hz}]] [format %.4f [expr {[density $name/CLK] / 2 / $core_hz}]] \
    [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]] \t]
}
close $gates

# Registers' and macros' internal power with every pin but the clock held
# still at its workload duty. This takes an hour with VCD activity, so it
# runs only when asked for.
if {![info exists ::env(CLOCK_POWER_CLOCK_PINS)] || !$::env(CLOCK_POWER_CLOCK_PINS)} {
  puts "clock_power: tables in $out, clock-pin power not asked for"
  exit 0
}
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_block [expr {[$master getType] eq "BLOCK"}]
  set is_reg 0
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [$iterm isInputSignal] && [get_property $pin is_register_clock]} { set is_reg 1 }
  }
  if {[is_gate [$master getName]]} { set is_reg 0 }
  if {!$is_reg && !$is_block} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    if {[$iterm isInputSignal] && [get_property $pin is_register_clock]} continue
    if {$is_block && [string match "*_CLK" [[$iterm getMTerm] getName]]} continue
    set d [duty $name]
    if {$d eq ""} { set d 0 }
    sta::set_power_pin_activity $pin 0 $d
    incr held
  }
}
set pins [open $out/clock_pins.tsv w]
puts $pins "instance\tcell\tinternal_w_clock_only\tinternal_w_workload"
foreach dinst [$block getInsts] {
  set name [$dinst getName]
  set is_reg 0
  foreach iterm [$dinst getITerms] {
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [$iterm isInputSignal] && [get_property $pin is_register_clock]} { set is_reg 1 }
  }
  if {[is_gate [[$dinst getMaster] getName]]} { set is_reg 0 }
  if {!$is_reg && [[$dinst getMaster] getType] ne "BLOCK"} continue
  set inst [sta::find_instance $name]
  set values [sta::instance_power $inst $scene]
  set plain [string map {\\ {}} $name]
  puts $pins [join [list $plain [[$dinst getMaster] getName] [lindex $values 0] [lindex $power($plain) 0]] \t]
}
close $pins
puts "clock_power: $held pins held for the clock-only figures; tables in $out"
