# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height 3.78

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps, north to south. A pair is centred on each supply tap at
# one sixth, one half and five sixths of the length, with a whole number of
# pitches in between.
set length [expr {double([$die dx]) / $dbu}]
set topmetal1_width $::env(GRID_TOPMETAL1_WIDTH_UM)
set topmetal1_spacing 4.0
set topmetal1_pitch [expr {round($length / 3.0 / $::env(GRID_TOPMETAL1_PER_THIRD) * 100) / 100.0}]
set pair_half [expr {($topmetal1_width + $topmetal1_spacing) / 2.0}]
set first_vdd [expr {$length / 6.0 - $pair_half - double([$core xMin]) / $dbu}]
set topmetal1_offset [expr {$first_vdd - floor($first_vdd / $topmetal1_pitch) * $topmetal1_pitch}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset -spacing $topmetal1_spacing -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps, east to west across the core. They form a grid of their own
# because pdngen otherwise takes Metal5 as the layer that must reach the
# rails between the macro rows and stops on channels it cannot repair. The
# pitch stays below the 38.8 um of each macro's periphery supply pins, so
# every macro gets a VDD strap there.
#
# Each strap is centred between two rails, never on one. A strap over a rail
# gets a second TopVia1 array from the rail's stack under each TopMetal1
# strap, and where the rail ends under a TopMetal1 strap (the channels and
# macro edges) the two arrays are offset and merge into cuts that break the
# TopVia1 width and space rules.
set metal5_width $::env(GRID_METAL5_WIDTH_UM)
set metal5_rows $::env(GRID_METAL5_ROWS)
set metal5_pitch [expr {$metal5_rows * $row_height}]
set metal5_offset [expr {1.5 * $row_height}]
set metal5_spacing [expr {$metal5_rows / 2 * $row_height - $metal5_width}]

# Keep Metal5 spacing (0.24 um) to the rail stacks' 0.62 um Metal5 pads
if {$metal5_width > $row_height - 0.62 - 2 * 0.24} {
  utl::error FLW 902 "Metal5 straps of $metal5_width um would meet the rail stacks"
}
define_pdn_grid -name metal5 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing $metal5_spacing

add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# Reach the macros' Metal4 supply pins from the Metal5 straps above them
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
