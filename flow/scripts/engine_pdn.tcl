# Engine power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the tile rows and the spine between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set spine_bottom ""
set spine_top ""
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "pce_tile" } {
    continue
  }
  set tile_master [$inst getMaster]
  set box [$inst getBBox]
  if { [$inst getOrient] == "MX" } {
    set spine_bottom [expr { [$box yMax] / double($dbu) }]
  } else {
    set spine_top [expr { [$box yMin] / double($dbu) }]
    lappend columns [expr { [$box xMin] / double($dbu) }]
  }
}
set columns [lsort -real $columns]

# Find the tile's own M5 straps
set straps {}
foreach {net kind} {VDD POWER VSS GROUND} {
  foreach mpin [[$tile_master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [[$shape getTechLayer] getName] == "M5" } {
        lappend straps [list [expr { ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu }] $kind]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
lassign [lindex $straps 0] first_centre first_kind
set tile_straps [expr { [llength $straps] / 2 }]

# The M9 straps are the engine's supply pins, fed from the bumps above
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails of the spine cells
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 to M7
# Spine straps on M5 end at the tile edges, where the tiles have signal pins
# on M5 between their own straps. They are therefore drawn only in line with
# the tiles' straps, column by column. The M6 straps land on the tiles' M5
# straps.
foreach column $columns {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -starts_with $first_kind \
    -offset [expr { $column + $first_centre - $core_left }] -number_of_straps $tile_straps
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0

# Supply mesh on M8 and M9
# The spine draws about twice the mean power density, so its M8 straps are
# twice as dense as those over the tile rows.
set tile_pitch 21.6
set spine_pitch 10.8
set row_height [expr { $spine_bottom - $core_bottom }]
set row_straps [expr { int($row_height / $tile_pitch) }]
set spine_straps [expr { int(($spine_top - $spine_bottom) / $spine_pitch) }]
set spine_offset [expr { $row_height + (($spine_top - $spine_bottom) - ($spine_straps - 1) * $spine_pitch) / 2 - 1.6 }]
set upper_offset [expr { $spine_top - $core_bottom + $tile_pitch / 2 - 1.6 }]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $tile_pitch \
  -offset [expr { $tile_pitch / 2 - 1.6 }] -number_of_straps $row_straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $spine_pitch \
  -offset $spine_offset -number_of_straps $spine_straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $tile_pitch \
  -offset $upper_offset -number_of_straps $row_straps
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.2 -offset 6.0

# Vias between the layers
# The V6 and V8 arrays need wider cut pitches than pdngen picks, or they
# break the spacing rules of those cut layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M6 straps over their M5 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pce_tile -halo 0
add_pdn_connect -grid tiles -layers {M5 M6}

# Memories get M5 straps of their own over their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
