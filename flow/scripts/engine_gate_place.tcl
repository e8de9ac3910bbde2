# Place the register files' clock gates beside their pins
#
# Run after the tap cells (POST_TAPCELL_TCL), before any global placement.
# Each clock pin of a GATE_PLACE_MACRO is followed back to the gate that
# drives it, which must be an integrated clock gate driving that pin alone.
# The gate takes the size GATE_PLACE_CELL and the free place in the rows
# whose centre lies nearest the pin, within GATE_PLACE_RADIUS um, and is
# fixed there. Its gated net is marked dont_touch, so that neither the tree
# builder nor repair puts a buffer on it. Every miss stops the stage.

# Hooks are sourced inside a procedure, so the script keeps its variables in
# a namespace of its own.
namespace eval ::gate_place {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set radius [expr { $::env(GATE_PLACE_RADIUS) * $dbu }]
  set gate_master [$db findMaster $::env(GATE_PLACE_CELL)]
  if { $gate_master == "NULL" } {
    utl::error FLW 981 "gate place: no cell $::env(GATE_PLACE_CELL)"
  }
  set width [$gate_master getWidth]

  # Free places in the rows: each row with the boxes of the placed cells and
  # blockages over it
  set rows {}
  set used [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set used [$box yMin] {}
  }
  set objects {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      lappend objects [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend objects [$blockage getBBox]
  }
  foreach box $objects {
    foreach row $rows {
      lassign $row bottom top
      if { [$box yMin] < $top && [$box yMax] > $bottom } {
        dict lappend used $bottom [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Nearest free place of the gate's width to a point, by the distance of its
  # centre; the place is then taken
  proc free_slot { x y } {
    variable rows
    variable used
    variable width
    variable radius
    set best ""
    foreach row $rows {
      lassign $row bottom top left right site orient
      set centre_y [expr { ($bottom + $top) / 2 }]
      if { abs($centre_y - $y) > $radius } {
        continue
      }
      set start $left
      set taken {}
      foreach box [dict get $used $bottom] {
        if { [lindex $box 1] > $left && [lindex $box 0] < $right } {
          lappend taken $box
        }
      }
      foreach box [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
        lassign $box taken_left taken_right
        set taken_left [expr { min($taken_left, $right) }]
        if { $taken_left - $start >= $width } {
          set candidate [expr { min(max($x - $width / 2, $start), $taken_left - $width) }]
          set candidate [expr { $left + (($candidate - $left + $site - 1) / $site) * $site }]
          if { $candidate + $width <= $taken_left } {
            set distance [expr { hypot($candidate + $width / 2.0 - $x, $centre_y - $y) }]
            if { $best == "" || $distance < [lindex $best 0] } {
              set best [list $distance $candidate $bottom $orient]
            }
          }
        }
        set start [expr { max($start, $taken_right) }]
      }
    }
    if { $best == "" || [lindex $best 0] > $radius } {
      return ""
    }
    lassign $best distance slot_x slot_y orient
    dict lappend used $slot_y [list $slot_x [expr { $slot_x + $width }]]
    return $best
  }

  # Put a cell's box at a place in a row's orientation
  proc place_box { inst x y orient } {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr { 2 * $x - [$box xMin] }] [expr { 2 * $y - [$box yMin] }]
    set box [$inst getBBox]
    if { [$box xMin] != $x || [$box yMin] != $y } {
      utl::error FLW 982 "gate place: [$inst getName] does not go to ($x, $y)"
    }
  }

  set report {}
  set worst 0.0
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] getName] != $::env(GATE_PLACE_MACRO) } {
      continue
    }
    foreach pin_name {wclk rclk} {
      set iterm [$macro findITerm $pin_name]
      set net [$iterm getNet]
      set label "[$macro getName]/$pin_name"
      if { $net == "NULL" } {
        utl::error FLW 983 "gate place: $label is not connected"
      }
      set drivers {}
      set loads 0
      foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
          lappend drivers $term
        } else {
          incr loads
        }
      }
      if { [llength $drivers] != 1 || [llength [$net getBTerms]] != 0 } {
        utl::error FLW 984 "gate place: $label is not driven by one cell"
      }
      set gate [[lindex $drivers 0] getInst]
      if { ![string match ICG* [[$gate getMaster] getName]] || [[[lindex $drivers 0] getMTerm] getName] != "GCLK" } {
        utl::error FLW 985 "gate place: $label is driven by [$gate getName], no clock gate"
      }
      if { $loads != 1 } {
        utl::error FLW 986 "gate place: the gate of $label drives $loads pins"
      }
      $gate swapMaster $gate_master
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set slot [free_slot $x $y]
      if { $slot == "" } {
        utl::error FLW 987 "gate place: no room within $::env(GATE_PLACE_RADIUS) um of $label"
      }
      lassign $slot distance gx gy orient
      place_box $gate $gx $gy $orient
      $gate setPlacementStatus FIRM
      $net setDoNotTouch 1
      set um [expr { $distance / double($dbu) }]
      set worst [expr { max($worst, $um) }]
      lappend report [format "%s %s %.2f" $label [$gate getName] $um]
    }
  }
  if { [llength $report] == 0 } {
    utl::error FLW 988 "gate place: no $::env(GATE_PLACE_MACRO)"
  }
  foreach line $report {
    puts "gate place: $line um"
  }
  puts "gate place: [llength $report] gates of $::env(GATE_PLACE_CELL) fixed within [format %.2f $worst] um of their pins"
}
