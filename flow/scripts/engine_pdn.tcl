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
# The same pitch carries on into the channel right of each tile column, up to
# 1 um short of the next tile. Without straps there, the cells under and over
# the macro row in the channels hung on their M2 rails alone and dropped the
# most in the engine.
set strap_pitch 5.4
set pair_width 0.312
foreach column $columns {
  set next [lindex $columns [expr { [lsearch -exact -real $columns $column] + 1 }]]
  set straps $tile_straps
  if { $next != "" } {
    set room [expr { $next - 1.0 - $pair_width - $column - $first_centre }]
    set straps [expr { int(floor($room / $strap_pitch)) + 1 }]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -starts_with $first_kind \
    -offset [expr { $column + $first_centre - $core_left }] -number_of_straps $straps
}

# Find the macro row in the spine
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {fakeram_256x64 fakeregfile_128x64} } {
    continue
  }
  set box [$inst getBBox]
  set low [expr { [$box yMin] / double($dbu) }]
  set high [expr { [$box yMax] / double($dbu) }]
  if { $row_bottom == "" || $low < $row_bottom } {
    set row_bottom $low
  }
  if { $row_top == "" || $high > $row_top } {
    set row_top $high
  }
}

# Core M6 straps stop at the memory halos of the macro row, or they would
# leave short pieces between the halos that no via reaches. The memories
# draw their own M6 there. A pair of straps lines each side of the row where
# the regular pitch leaves the cells next to it far from M6.
set m6_pitch 10.8
set m6_offset 0.513
set m6_halo 1.0
set pair_below 0.144
set pair_above 0.528
set row_low [expr { $row_bottom - $m6_halo - $core_bottom }]
set row_high [expr { $row_top + $m6_halo - $core_bottom }]
set m6_lower [expr { int(floor(($row_low - $pair_above - $m6_offset) / $m6_pitch)) + 1 }]
set m6_upper_offset [expr { $m6_offset + $m6_pitch * ceil(($row_high + $pair_below - $m6_offset) / $m6_pitch) }]
set m6_lower_last [expr { $m6_offset + ($m6_lower - 1) * $m6_pitch }]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset \
  -number_of_straps $m6_lower
if { $row_low - $pair_above - $m6_lower_last > 5.0 } {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr { $row_low - $pair_above - 0.1 }] -number_of_straps 1
}
if { $m6_upper_offset - $pair_below - $row_high > 5.0 } {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr { $row_high + $pair_below + 0.1 }] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_upper_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0

# Supply mesh on M8 and M9
# The macro row draws about 1.1 mA per um of its length, and only M8 carries
# that current sideways from the bump columns, so the spine's M8 straps are
# packed at the deck's 1 um spacing for long wide lines. The tile rows get
# half that density.
set m8_width 1.6
set tile_pitch 10.8
set tile_spacing 1.6
set spine_pitch 5.4
set spine_spacing 1.1
set row_height [expr { $spine_bottom - $core_bottom }]
set row_straps [expr { int($row_height / $tile_pitch) }]
set spine_straps [expr { int(($spine_top - $spine_bottom) / $spine_pitch) }]
set spine_half [expr { ($m8_width + $spine_spacing) / 2 }]
set tile_half [expr { ($m8_width + $tile_spacing) / 2 }]
set spine_offset [expr { $row_height + (($spine_top - $spine_bottom) - ($spine_straps - 1) * $spine_pitch) / 2 - $spine_half }]
set upper_offset [expr { $spine_top - $core_bottom + $tile_pitch / 2 - $tile_half }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $tile_spacing -pitch $tile_pitch \
  -offset [expr { $tile_pitch / 2 - $tile_half }] -number_of_straps $row_straps
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $spine_spacing -pitch $spine_pitch \
  -offset $spine_offset -number_of_straps $spine_straps
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $tile_spacing -pitch $tile_pitch \
  -offset $upper_offset -number_of_straps $row_straps

# The bump columns lie every 50 um from the die centre, and each holds both
# rails. Six M9 straps of each net repeat in every 50 um, so that every 16 um
# pad covers two straps of its own net.
set die [$block getDieArea]
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set m9_pitch 8.334
set m9_shift [expr { $m9_pitch / 4 }]
set m9_first [expr { $die_centre + $m9_shift - $m9_pitch * floor(($die_centre + $m9_shift - $core_left - 0.8) / $m9_pitch) }]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr { $m9_pitch / 2 - 1.6 }] -pitch $m9_pitch \
  -starts_with GROUND -offset [expr { $m9_first - $core_left }]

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

# Memory grids
# An accumulator macro draws about 12.5 mA on 8.4 by 33.6 um, so its grid
# runs M5 at 1.35 um, M6 at 2.7 um and two M7 straps up to the spine's M8.
# The buffers draw half as much on twice the area and get half the density.
define_pdn_grid -name accumulators -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.0
add_pdn_stripe -grid accumulators -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid accumulators -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid accumulators -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0
add_pdn_connect -grid accumulators -layers {M4 M5}
add_pdn_connect -grid accumulators -layers {M5 M6}
add_pdn_connect -grid accumulators -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid accumulators -layers {M7 M8}

define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x64 -halo 1.0
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid buffers -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}
