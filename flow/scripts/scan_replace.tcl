# Scan replacement

# Keep the shift clock divider out of the chains: its ring counter runs on
# test_clk and makes the shift clocks. IHP's scan_replace crashes once the
# grid exists, so this runs at the end of the floorplan.
set block [ord::get_db_block]
set divider {}
foreach inst [$block getInsts] {
  if {[string match "u_shift_clocks.*" [$inst getName]] && [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend divider $inst
  }
}

# replace every other register
set_dft_config -clock_mixing no_mix
scan_replace

foreach inst $divider {
  $inst setDoNotTouch 0
}

# Connect each scan enable to scan_en. Stitching after global placement
# connects the scan inputs.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  $enable connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced scan registers on scan_en, [llength $divider] divider registers left plain"
