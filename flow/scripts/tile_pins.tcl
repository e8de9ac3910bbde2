# Tile pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_layers {M3 M5}
set groups {idx_ ref_ act_ psum_ control}

# Sort the signal ports into groups
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set group control
  foreach prefix [lrange $groups 0 end-1] {
    if { [string match ${prefix}* $name] } {
      set group $prefix
      break
    }
  }
  dict lappend members $group $name
}

set ordered {}
foreach group $groups {
  lappend ordered {*}[lsort -dictionary [dict get $members $group]]
}
set count [llength $ordered]

# Find the strap columns on M5
set keep_out {}
set strap_layer [$tech findLayer M5]
set clearance [expr { round(0.1 * $dbu) }]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $strap_layer } {
        lappend keep_out [list [expr { [$wire xMin] - $clearance }] \
          [expr { [$wire xMax] + $clearance }]]
      }
    }
  }
}

proc in_keep_out { x intervals } {
  foreach interval $intervals {
    if { $x >= [lindex $interval 0] && $x <= [lindex $interval 1] } {
      return 1
    }
  }
  return 0
}

proc nearest_track { layer_name x } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set best ""
  foreach track [$grid getGridX] {
    if { $best == "" || abs($track - $x) < abs($best - $x) } {
      set best $track
    }
  }
  return $best
}

# Spread the pins over the core width
# Every signal pin sits on the bottom edge, which faces the spine. Pins
# alternate between M3 and M5, and a pin that would land on an M5 strap
# column moves to M3.
set core [$block getCoreArea]
set die [$block getDieArea]
set left [$core xMin]
set pitch [expr { double([$core xMax] - $left) / $count }]
set depth 0.2
set edge_y [expr { [$die yMin] / double($dbu) + $depth / 2 }]
puts "tile pins: $count signal pins at a pitch of [format %.3f [expr { $pitch / $dbu }]] um"

set index 0
foreach name $ordered {
  set x [expr { round($left + ($index + 0.5) * $pitch) }]
  set layer [lindex $pin_layers [expr { $index % 2 }]]
  set track [nearest_track $layer $x]
  if { $layer == "M5" && [in_keep_out $track $keep_out] } {
    set layer M3
    set track [nearest_track $layer $x]
  }
  set width [expr { [[$tech findLayer $layer] getWidth] / double($dbu) }]
  place_pin -pin_name $name -layer $layer -pin_size [list $width $depth] \
    -location [list [expr { $track / double($dbu) }] $edge_y]
  incr index
}

# Report the groups
foreach group $groups {
  set names [lsort -dictionary [dict get $members $group]]
  if { [llength $names] == 0 } {
    continue
  }
  puts "tile pins: $group [llength $names] pins, [lindex $names 0] .. [lindex $names end]"
}
