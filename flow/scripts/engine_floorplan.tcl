# Engine macro placement

set block [ord::get_db_block]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# Shift a macro so that its M4 pins lie on the M4 tracks
# A macro flipped upside down puts its pins at the height less their
# offset, which leaves them between tracks where the router finds no access.
proc put_pins_on_track { inst } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set residual [expr { ($centre - $origin) % $step }]
    if { $residual != 0 } {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr { $y - $residual }]
      $inst setPlacementStatus $status
    }
    return
  }
}

# Shift an accumulator macro so that no M5 track crosses its pins
# The pins are 24 nm wide on M4 at the macro edge, and the macro's M4 supply
# rails start 48 nm in. Where an M5 track crosses a pin, the router may drop
# a via onto it, and the via's M4 patch reaches the rails. With the first
# track 36 nm inside the edge, the nearest via site lies 12 nm outside it.
proc set_pin_track_phase { inst } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set box [$inst getBBox]
  set phase 36
  if { [$inst getOrient] in {R0 MX} } {
    set edge [$box xMin]
    set inward [expr { (-($edge - $origin)) % $step }]
    set shift [expr { $inward - $phase }]
  } else {
    set edge [$box xMax]
    set inward [expr { ($edge - $origin) % $step }]
    set shift [expr { $phase - $inward }]
  }
  if { $shift > $step / 2 } {
    set shift [expr { $shift - $step }]
  } elseif { $shift < -$step / 2 } {
    set shift [expr { $shift + $step }]
  }
  if { $shift != 0 } {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $shift }] $y
    $inst setPlacementStatus $status
  }
}

# Find the macros by cell and instance name
proc find_macros { master pattern } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    if { ![regexp $pattern [$inst getName] -> key] } {
      utl::error FLW 921 "engine floorplan: [$inst getName] ($master) is not a known macro"
    }
    dict set found $key $inst
  }
  return $found
}

set tiles [find_macros pce_tile {u_tile([0-9]+)$}]
set accumulators [find_macros fakeregfile_128x64 {u_acc([0-9]+)[./]}]
set buffers [find_macros fakeram_256x64 {u_([ia]buf[01])[./]}]
if { [dict size $tiles] != 8 || [dict size $accumulators] != 12 || [dict size $buffers] != 4 } {
  utl::error FLW 922 "engine floorplan: found [dict size $tiles] tiles,\
    [dict size $accumulators] accumulator macros and [dict size $buffers] buffers"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Place the tile rows
# Tiles 0 to 3 form the upper row with their pins down, and tiles 4 to 7 the
# lower row, mirrored about the x axis, with their pins up. The spine fills
# the space between the rows.
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set track_grid 0.432
set channel_limit 10.0
set column_pitch [expr { floor(($core_right - $core_left - $tile_width) / 3 / $track_grid) * $track_grid }]
set channel [expr { $column_pitch - $tile_width }]
if { $channel < 0 || $channel > $channel_limit } {
  utl::error FLW 923 "engine floorplan: tile channels of [format %.3f $channel] um,\
    the core must be resized for tiles of $tile_width x $tile_height um"
}
set upper_y [expr { $core_top - $tile_height }]
dict for {index inst} $tiles {
  set column [expr { $index % 4 }]
  set x [expr { $core_left + $column * $column_pitch }]
  if { $index < 4 } {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  }
}
set spine_bottom [expr { $core_bottom + $tile_height }]
set spine_top $upper_y
puts "engine floorplan: tiles $tile_width x $tile_height um, channels [format %.3f $channel] um,\
  spine [format %.3f [expr { $spine_top - $spine_bottom }]] um high"

# Order the macro row
# The row holds the accumulator macros of the two left columns, the four
# buffers and those of the two right columns. Macros left of the centre face
# right and the others face left, so that every pin edge looks towards the
# spine centre.
set row {}
foreach index {0 1 2 3 4 5} {
  lappend row [dict get $accumulators $index]
}
foreach name {abuf0 ibuf0 ibuf1 abuf1} {
  lappend row [dict get $buffers $name]
}
foreach index {6 7 8 9 10 11} {
  lappend row [dict get $accumulators $index]
}

# Turn the upper macro of each slice
# The first macro of a slice holds only sums of the upper tile row, and its
# data pins lie in the lower half of its edge. It is flipped upside down so
# that those pins face the upper half of the spine, where that logic sits.
set upper_macros {}
foreach index {0 3 6 9} {
  lappend upper_macros [dict get $accumulators $index]
}

# Spread the macro row over the core width
set pin_channel 3.0
set centre_channel 6.0
set macro_grid 2.16
set macro_width 0.0
foreach inst $row {
  set macro_width [expr { $macro_width + [microns [[$inst getMaster] getWidth]] }]
}
set gaps [expr { [llength $row] * $pin_channel + $centre_channel - $pin_channel }]
set slack [expr { $core_right - $core_left - $macro_width - $gaps }]
if { $slack < 0 } {
  utl::error FLW 924 "engine floorplan: the macro row is [format %.2f [expr { -$slack }]] um too wide"
}
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set half [expr { [llength $row] / 2 }]
set x [expr { $core_left + $slack / 2 }]
set index 0
foreach inst $row {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set y [expr { $core_bottom + [snap [expr { $spine_middle - $height / 2 - $core_bottom }] $macro_grid] }]
  set orient [expr { $index < $half ? "MY" : "R0" }]
  if { [lsearch -exact $upper_macros $inst] >= 0 } {
    set orient [expr { $index < $half ? "R180" : "MX" }]
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $y] -orientation $orient -exact
  put_pins_on_track $inst
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set_pin_track_phase $inst
  }
  set x [expr { $x + $width + ($index == $half - 1 ? $centre_channel : $pin_channel) }]
  incr index
}

# Report the placement
set macros [concat [dict values $tiles] $row]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "engine floorplan: %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
  $inst setPlacementStatus FIRM
}

# Check the outlines
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
       [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    utl::error FLW 925 "engine floorplan: [$inst getName] leaves the core"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 926 "engine floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep M5 off the accumulator pins
# The router still dropped vias into the 24 nm pins from M5 where no track
# crosses them, and their cuts broke the V4 and V5 spacing of the next pin.
# An M5 blockage along each pin edge, from the pins' inner side to 0.3 um
# into the macro, leaves only the planar M4 access and the first M5 track
# outside the edge.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_width 24
set blockage_depth 300
dict for {index inst} $accumulators {
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MX} } {
    set x0 [expr { [$box xMin] + $pin_width }]
    set x1 [expr { [$box xMin] + $blockage_depth }]
  } else {
    set x0 [expr { [$box xMax] - $blockage_depth }]
    set x1 [expr { [$box xMax] - $pin_width }]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}
puts "engine floorplan: M5 blockages on the pin edges of [dict size $accumulators] accumulator macros"
