# Macro clock taps

# Move each macro's clock pins up its clock tree until they are clocked no
# later than its read registers, less a margin. The tree builder balances
# the macros on a tree of their own and clocked them up to 1.1 ns after
# their read registers, which the read path, the longest in the block, pays
# for in full.
set block [ord::get_db_block]
set margin [expr {$::env(MACRO_CLOCK_LEAD_NS) * 1e-9}]

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# latest core_clk rise at a pin, over the corners loaded
proc rise_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ core_clk \^} [$path tag]]} {
        continue
      }
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    utl::error FLW 932 "No core_clk arrival at [sta::get_full_name $pin]"
  }
  return $latest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# read registers of a macro: the registers that its A_DOUT pins reach
# through buffers
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        set inst [$sink getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set found [$inst getName] $clock
        } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [dict values $found]
}

sta::find_timing 1
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set registers [read_registers $macro]
  if {![llength $registers]} {
    utl::error FLW 931 "[$macro getName] has no read registers"
  }
  set target ""
  foreach register $registers {
    set time [rise_arrival [pin_of $register]]
    if {$target eq "" || $time < $target} {
      set target $time
    }
  }
  set target [expr {$target - $margin}]
  set before [rise_arrival [pin_of $clock_pin]]

  # climb the buffers above the clock pin to the first net early enough
  set net [$clock_pin getNet]
  set time $before
  while {$time > $target} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set time [rise_arrival [pin_of $input]]
  }
  if {$net ne [$clock_pin getNet]} {
    foreach name {A_CLK A_BIST_CLK} {
      set pin [$macro findITerm $name]
      $pin disconnect
      $pin connect $net
    }
    incr moved
  }
  puts [format "macro_clock: %s clock %.3f ns, read registers from %.3f ns, tap %s at %.3f ns" \
    [$macro getName] [expr {$before * 1e9}] [expr {($target + $margin) * 1e9}] [$net getName] [expr {$time * 1e9}]]
}
puts "macro_clock: $moved macros moved up their tree"
