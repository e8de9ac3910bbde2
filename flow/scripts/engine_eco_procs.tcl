# Engine ECO procedures

# Give the centre of a cell
proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Give the distance of two points along the axes
proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Record each cell's master, place, orientation and status
proc eco_cell_record { } {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

# Record each signal net's wire length and box
proc eco_wire_record { } {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      dict set record [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set record [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $record
}

# Record each cell's signal pins and their nets
proc eco_pin_record { } {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set record [$inst getName] $pins
  }
  return $record
}

# Mark a net's wire stale in ::eco_stale_nets, and remove the wire
proc eco_touch_net { net } {
  if { $net != "NULL" } {
    dict set ::eco_stale_nets [$net getName] 1
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Move a pin to another net
proc eco_move_pin { iterm net } {
  eco_touch_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch_net $net
}

# Find the clock gate or port behind a clock net, through buffers
proc eco_clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list port [[lindex $bterms 0] getName] $net]
    }
    set driver [eco_net_driver $net]
    if { $driver == "NULL" } {
      return [list none [$net getName] $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list gate [$inst getName] $net]
    }
    if { ![regexp {^(BUF|HB|CKBUF)} $master] } {
      return [list other [$inst getName] $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none [$net getName] $net]
}

# List the leaf nets below a clock root net, each with its driver's centre
# A leaf reaches a sink of ::start_cells, or drives sinks and no buffer.
proc eco_clock_leaves { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set start_sinks 0
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|CKBUF)} $master] } {
        incr buffers
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      } elseif { ![string match ICG* $master] } {
        incr sinks
        if { [dict exists $::start_cells [$inst getName]] } {
          incr start_sinks
        }
      }
    }
    if { $start_sinks > 0 || ($buffers == 0 && $sinks > 0) } {
      set driver [eco_net_driver $net]
      if { $driver != "NULL" } {
        lappend leaves [list $net [eco_centre [$driver getInst]]]
      }
    }
  }
  return $leaves
}

# Count the characters that two names share at their start
proc eco_common_prefix { a b } {
  set length [expr { min([string length $a], [string length $b]) }]
  for { set i 0 } { $i < $length } { incr i } {
    if { [string index $a $i] != [string index $b $i] } {
      break
    }
  }
  return $i
}

# Route in detail and count the violations that it reports
proc eco_detailed_route { round } {
  set began [clock seconds]
  set report $::env(REPORTS_DIR)/5_eco_route_$round.rpt
  log_cmd detailed_route -output_drc $report -verbose 0
  set violations 0
  if { [file exists $report] } {
    set channel [open $report r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  set seconds [expr { [clock seconds] - $began }]
  puts "engine eco: detailed route $round in $seconds s, $violations violations"
  return [list $violations $seconds]
}

# List the clock pins of the sinks below a gate, through buffers
proc eco_gate_sinks { gate } {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Give the mean late arrival of pins, empty where none has one
proc eco_mean_arrival { iterms } {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max]
    if { [string is double -strict $arrival] } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

# Give the late arrival of a pin
proc eco_pin_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max]
}

# List the nets of the cells whose pins differ from ::start_pins, and the
# nets of ::eco_stale_nets
proc eco_changed_nets { } {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if { ![dict exists $::start_pins $name] || $pins != [dict get $::start_pins $name] } {
      foreach {pin net} $pins {
        dict set touched $net 1
      }
    }
  }
  foreach name [dict keys $::eco_stale_nets] {
    dict set touched $name 1
  }
  return $touched
}

# Time the data inputs of registers, clock gates and blocks on the changed
# nets: returns {endpoints setup hold}, the worst slacks
proc eco_endpoint_slack { changed } {
  set block [ord::get_db_block]
  set count 0
  set setup ""
  set hold ""
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK"
           || [[$iterm getMTerm] getName] in {CLK clk wclk rclk}
           || !([regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master getType] == "BLOCK") } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if { [string is double -strict $late] && abs($late) < 1e6 } {
        incr count
        if { $setup == "" || $late < $setup } {
          set setup $late
        }
      }
      if { [string is double -strict $early] && abs($early) < 1e6 && ($hold == "" || $early < $hold) } {
        set hold $early
      }
    }
  }
  return [list $count $setup $hold]
}

# Write a slack in ps, or none
proc eco_ps { value } {
  return [expr { $value == "" ? "none" : [format %.1f $value] }]
}

# Check the whole routed layout as the router does, and count the markers
proc eco_check_drc { } {
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  log_cmd drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if { $category == "NULL" } {
    return 0
  }
  return [$category getMarkerCount]
}

# Split cell names into the logic cells and a count of fillers
proc eco_split { names } {
  set fillers 0
  set logic {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if { [string match FILLER_* $name] } {
      incr fillers
    } else {
      lappend logic $name
    }
  }
  return [list $logic $fillers]
}
