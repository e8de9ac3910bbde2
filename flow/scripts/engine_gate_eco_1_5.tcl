# Engine clock-gate ECO of release 1.5: each gate on a clock branch of its own
#
# Release 1.2's tree gives each register file clock pin a leaf buffer that
# drives that pin alone, at the bottom of a chain of buffers that clocks
# register files only. Each gate goes within reach of its pin, behind that
# leaf, which stays as the first buffer of the gate's branch. A branch whose
# register file's ends need an earlier clock takes its leaf's input higher up
# the chain, but only from a net whose subtree clocks no register, so that no
# register's clock net gains or loses a load, and each such net gains at most
# one pin.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_procs.tcl]
source $::env(ECO_HOOKS)
set eco_began [clock seconds]

# Read the start layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(BUDGET_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master { name } {
  set cell [[ord::get_db] findMaster $name]
  if { $cell == "NULL" } {
    utl::error FLW 960 "gate eco 1.5: no cell $name"
  }
  return $cell
}

proc new_inst { cell name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco_touch_net $net
  return $net
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_loads { net } {
  return [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getName] == $::env(ECO_MACRO) }]
}

# Registers, gates and blocks that a clock net reaches through buffers
# A register file's pin and the gates put here are not counted: every one of
# them is rebuilt here.
proc subtree_registers { net } {
  set count 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" } {
        incr count [subtree_registers $out]
      }
    } elseif { ![is_macro $inst] && ![dict exists $::new_gates [$inst getName]] } {
      incr count
    }
  }
  return $count
}

# Remove buffers left driving nothing, and give the nets that lost them
proc remove_dead_buffers { } {
  set removed {}
  set again 1
  while { $again } {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![is_buffer $inst] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net != "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      lappend removed [$inst getName]
      eco_touch_net $input
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      set again 1
    }
  }
  return $removed
}

# Early and late rising clock arrival at a pin in one corner
proc clock_arrival { iterm corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [pin_name $iterm]]]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 961 "gate eco 1.5: no rising clock arrival at [pin_name $iterm] at the $corner corner"
  }
  return [list $early $late]
}

proc arrivals { iterm } {
  return [concat [clock_arrival $iterm slow] [clock_arrival $iterm fast]]
}

proc shifts { now start } {
  return [lmap a $now b $start { expr { $a - $b } }]
}

proc pin_slew { iterm } {
  return [get_property [get_pins [pin_name $iterm]] slew_max]
}

# Register output of an RTL register, by its name up to synthesis's suffix
proc register_output { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if { [string first "${name}\$" $inst_name] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 962 "gate eco 1.5: [llength $found] registers named $name"
  }
  set inst [lindex $found 0]
  set output [$inst findITerm QN]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    utl::error FLW 963 "gate eco 1.5: register $name has no inverted output"
  }
  return [list $inst [$output getNet]]
}

# Worst slack of a set of paths, or a large number where there is none
proc worst_of { paths } {
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [expr { [get_property [lindex $paths 0] slack] }]
}

# Ends of one register file with the common-path credit of the timer:
# write port hold at FF and setup at SS, read cone setup at SS and hold at FF
proc macro_ends { macro } {
  set name [$macro getName]
  set write_pins {}
  foreach term [$macro getITerms] {
    set pin [[$term getMTerm] getName]
    if { [string match w*_in* $pin] && [$term getNet] != "NULL" } {
      lappend write_pins [get_pins "$name/$pin"]
    }
  }
  set read_clock [get_pins "$name/rclk"]
  return [list \
    [worst_of [find_timing_paths -to $write_pins -path_delay min -corner fast -sort_by_slack]] \
    [worst_of [find_timing_paths -to $write_pins -path_delay max -corner slow -sort_by_slack]] \
    [worst_of [find_timing_paths -from $read_clock -path_delay max -corner slow -sort_by_slack]] \
    [worst_of [find_timing_paths -from $read_clock -path_delay min -corner fast -sort_by_slack]]]
}

# How far a pin's ends lie under their goals: the write pin answers for the
# write port's hold at FF, the read pin for the read cone's setup at SS
proc pin_need { iterm } {
  lassign [macro_ends [$iterm getInst]] write_hold write_setup read_setup read_hold
  if { [[$iterm getMTerm] getName] == "wclk" } {
    return [list [expr { $::goal_write_hold - $write_hold }] $write_hold]
  }
  return [list [expr { $::goal_read_setup - $read_setup }] $read_setup]
}

set gate_sizes $::env(ECO_GATE_SIZES)
set new_gates [dict create]

# Record the start
set start_cells [eco_cell_record]
set start_wires [eco_wire_record]
set start_pins [eco_pin_record]
set eco_stale_nets [dict create]
eco_extract
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
puts "gate eco 1.5: start setup at SS [format %.1f $start_setup] ps, hold at FF [format %.1f $start_hold] ps"

# Find the register files' clock pins, their leaves and the nets their
# branches may tap: the leaf's input net, and the nets above it whose subtree
# clocks no register
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } {
    continue
  }
  lappend macros $inst
  foreach pin {rclk wclk} {
    lappend macro_pins [$inst findITerm $pin]
  }
}
set macro_pins [lsort -command { apply { { a b } { string compare [pin_name $a] [pin_name $b] } } } $macro_pins]
if { [llength $macro_pins] != 24 } {
  utl::error FLW 964 "gate eco 1.5: [llength $macro_pins] register file clock pins, not 24"
}

# The ends of release 1.2, whose worst the gates may not make worse
set start_ends [dict create]
set start_write_hold 1e6
set start_read_setup 1e6
foreach macro $macros {
  set ends [macro_ends $macro]
  dict set start_ends [$macro getName] $ends
  set start_write_hold [expr { min($start_write_hold, [lindex $ends 0]) }]
  set start_read_setup [expr { min($start_read_setup, [lindex $ends 2]) }]
}
set goal_write_hold [expr { $start_write_hold + $::env(ECO_END_MARGIN) }]
set goal_read_setup [expr { $start_read_setup + $::env(ECO_END_MARGIN) }]
puts "gate eco 1.5: start write port hold at FF [format %.1f $start_write_hold] ps, read cone setup at SS\
  [format %.1f $start_read_setup] ps; goals [format %.1f $goal_write_hold] and [format %.1f $goal_read_setup] ps"

set start_arrival [dict create]
set start_slew [dict create]
set leaves [dict create]
set chains [dict create]
foreach iterm $macro_pins {
  set name [pin_name $iterm]
  set pin_net [$iterm getNet]
  set leaf [[net_driver $pin_net] getInst]
  if { [llength [net_loads $pin_net]] != 1 || ![is_buffer $leaf] } {
    utl::error FLW 965 "gate eco 1.5: [$leaf getName] is no buffer that drives $name alone"
  }
  dict set start_arrival $name [arrivals $iterm]
  dict set start_slew $name [pin_slew $iterm]
  dict set leaves $name $leaf
  set net [[$leaf findITerm A] getNet]
  set chain [list $net]
  while { [llength $chain] <= $::env(ECO_TAP_LEVELS) } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if { [subtree_registers $up] > 0 } {
      break
    }
    set net $up
    lappend chain $net
  }
  set chain [lmap n $chain { $n getName }]
  dict set chains $name $chain
  puts "gate eco 1.5: $name on [$leaf getName] ([[$leaf getMaster] getName]), taps [join $chain {, }],\
    SS [join [lrange [dict get $start_arrival $name] 0 1] :] ps, FF [join [lrange [dict get $start_arrival $name] 2 3] :] ps"
}

# Take the fillers out and fix the start cells
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
  }
}
log_cmd global_route -start_incremental

# Write gates' enable, as in release 1.4
# Every register of the design has only an inverted output, so each enable is
# built from those.
lassign [register_output u_accum.result_valid] result_inst result_valid_n
lassign [$result_inst getLocation] x y
set write_inverter [new_inst $::env(ECO_INVERTER) eco_write_clock_enable_inv $x $y]
set write_enable [new_net eco_write_clock_enable]
[$write_inverter findITerm A] connect $result_valid_n
[$write_inverter findITerm Y] connect $write_enable
eco_touch_net $result_valid_n

# Read gates' enable, as in release 1.4: tag_valid | ~drain_idle is the OR of
# tag_valid, active, reading, drn_valid and the four count bits, so a NAND of
# two ANDs of their inverted outputs.
set read_terms {}
foreach register $::env(ECO_READ_REGISTERS) {
  lappend read_terms [register_output $register]
}
set and_cells {}
set and_nets {}
foreach group [list [lrange $read_terms 0 3] [lrange $read_terms 4 7]] {
  set index [llength $and_cells]
  lassign [eco_centre [lindex $group 0 0]] x y
  set cell [new_inst $::env(ECO_AND) eco_read_clock_enable_and$index $x $y]
  set net [new_net eco_read_clock_enable_n$index]
  foreach pin {A B C D} term $group {
    [$cell findITerm $pin] connect [lindex $term 1]
    eco_touch_net [lindex $term 1]
  }
  [$cell findITerm Y] connect $net
  lappend and_cells $cell
  lappend and_nets $net
}
lassign [eco_centre [lindex $and_cells 1]] x y
set read_nand [new_inst $::env(ECO_NAND) eco_read_clock_enable_nand $x $y]
set read_enable [new_net eco_read_clock_enable]
[$read_nand findITerm A] connect [lindex $and_nets 0]
[$read_nand findITerm B] connect [lindex $and_nets 1]
[$read_nand findITerm Y] connect $read_enable

# Scan enable leaf nearest a point
set scan_leaves {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set se [[$inst findITerm SE] getNet]
    if { $se != "NULL" } {
      lappend scan_leaves [list [eco_centre $inst] $se]
    }
  }
}

proc nearest_scan_leaf { point } {
  set best ""
  foreach leaf $::scan_leaves {
    set distance [eco_distance $point [lindex $leaf 0]]
    if { $best == "" || $distance < $best } {
      set best $distance
      set net [lindex $leaf 1]
    }
  }
  return $net
}

# Free places in the rows
proc row_gaps_build { } {
  set ::row_list {}
  set ::row_used [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend ::row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set ::row_used [$box yMin] {}
  }
  set objects {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isPlaced] } {
      lappend objects [list [$inst getBBox] $inst]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend objects [list [$blockage getBBox] ""]
  }
  foreach object $objects {
    lassign $object box inst
    foreach row $::row_list {
      lassign $row bottom top left right
      if { [$box yMin] < $top && [$box yMax] > $bottom } {
        dict lappend ::row_used $bottom [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
}

# A start cell that may make room for a gate: logic off the clock nets, placed
# by the flow, on paths with time to spare
proc displaceable { inst } {
  if { $inst == "" } {
    return 0
  }
  set name [$inst getName]
  if { ![dict exists $::start_cells $name] || [lindex [dict get $::start_cells $name] 4] != "PLACED" } {
    return 0
  }
  if { [regexp {^(SDF|DFF|ICG|TAPCELL|fake)} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net != "NULL" && [string match clknet_* [$net getName]] } {
      return 0
    }
  }
  # A cell on a path with little slack stays, since its new wires would cost
  # that path time
  foreach term [$inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] == "NULL" } {
      continue
    }
    set pin [get_pins -quiet "$name/[[$term getMTerm] getName]"]
    if { [llength $pin] != 1 } {
      return 0
    }
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if { ([string is double -strict $late] && $late < $::env(ECO_DISPLACE_SETUP))
         || ([string is double -strict $early] && $early < $::env(ECO_DISPLACE_HOLD)) } {
      return 0
    }
  }
  return 1
}

# Nearest place of a width to a point where only logic cells of at most the
# displacement width stand, which the legalizer then pushes aside
proc row_room { x y width } {
  set radius [expr { $::env(ECO_SLOT_RADIUS) * $::dbu }]
  set limit [expr { $::env(ECO_DISPLACE_WIDTH) * $::dbu }]
  set best ""
  foreach row $::row_list {
    lassign $row bottom top left right site orient
    set centre_y [expr { ($bottom + $top) / 2 }]
    if { abs($centre_y - $y) > $radius } {
      continue
    }
    set start [expr { $left + ((max($x - $radius, $left) - $left) / $site) * $site }]
    set stop [expr { min($x + $radius, $right - $width) }]
    for { set cx $start } { $cx <= $stop } { incr cx $site } {
      set distance [expr { hypot($cx + $width / 2 - $x, $centre_y - $y) }]
      if { $distance > $radius } {
        continue
      }
      set covered 0
      set insts {}
      set ok 1
      foreach used [dict get $::row_used $bottom] {
        lassign $used used_left used_right inst
        if { $used_right <= $cx || $used_left >= $cx + $width } {
          continue
        }
        if { $inst != "" && [lsearch -exact $insts $inst] >= 0 } {
          continue
        }
        if { ![displaceable $inst] } {
          set ok 0
          break
        }
        lappend insts $inst
        incr covered [expr { $used_right - $used_left }]
      }
      # Each cell pushed aside counts as a micron further
      set cost [expr { $distance / double($::dbu) + [llength $insts] }]
      if { $ok && $covered <= $limit && ($best == "" || $cost < [lindex $best 5]) } {
        set best [list $distance $cx $bottom $orient $insts $cost]
      }
    }
  }
  if { $best == "" } {
    return ""
  }
  lassign $best distance slot_x slot_y orient insts
  dict lappend ::row_used $slot_y [list $slot_x [expr { $slot_x + $width }] ""]
  return [list $slot_x $slot_y $orient $distance $insts]
}

# Nearest free place of a width to a point, by the distance of its centre
proc row_slot { x y width } {
  set radius [expr { $::env(ECO_SLOT_RADIUS) * $::dbu }]
  set best ""
  foreach row $::row_list {
    lassign $row bottom top left right site orient
    set centre_y [expr { ($bottom + $top) / 2 }]
    if { abs($centre_y - $y) > $radius } {
      continue
    }
    set start $left
    set row_used {}
    foreach used [dict get $::row_used $bottom] {
      if { [lindex $used 1] > $left && [lindex $used 0] < $right } {
        lappend row_used $used
      }
    }
    foreach used [concat [lsort -integer -index 0 $row_used] [list [list $right $right ""]]] {
      lassign $used used_left used_right
      set used_left [expr { min($used_left, $right) }]
      if { $used_left - $start >= $width } {
        set candidate [expr { min(max($x - $width / 2, $start), $used_left - $width) }]
        set candidate [expr { $left + (($candidate - $left + $site - 1) / $site) * $site }]
        if { $candidate + $width <= $used_left } {
          set distance [expr { hypot($candidate + $width / 2 - $x, $centre_y - $y) }]
          if { $best == "" || $distance < [lindex $best 0] } {
            set best [list $distance $candidate $bottom $orient]
          }
        }
      }
      set start [expr { max($start, $used_right) }]
    }
  }
  if { $best == "" || [lindex $best 0] > $radius } {
    return ""
  }
  lassign $best distance slot_x slot_y orient
  dict lappend ::row_used $slot_y [list $slot_x [expr { $slot_x + $width }] ""]
  return [list $slot_x $slot_y $orient $distance]
}

# Put a cell's box at a place in a row's orientation
proc place_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr { 2 * $x - [$box xMin] }] [expr { 2 * $y - [$box yMin] }]
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    utl::error FLW 968 "gate eco 1.5: [$inst getName] does not go to ($x, $y)"
  }
}

# Centre of a macro pin's shapes
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Put a gate behind each leaf, beside its pin
# The leaf keeps its place and input and now drives the gate, which drives
# the pin over a short wire of its own. Each gate starts at the widest size,
# so that no size chosen later moves it.
set gates {}
set gate_distance [dict create]
set displaced {}
row_gaps_build
foreach iterm $macro_pins {
  set name [pin_name $iterm]
  set pin_net [$iterm getNet]
  set leaf [dict get $leaves $name]
  lassign [pin_centre $iterm] x y
  set macro_name [string map {\\ {}} [[$iterm getInst] getName]]
  set wrapper [string range $macro_name 0 [expr { [string last ".u_macro" $macro_name] - 1 }]]
  set kind [expr { [[$iterm getMTerm] getName] == "rclk" ? "read" : "write" }]
  set width [[master [lindex $gate_sizes 0]] getWidth]
  set slot [row_slot $x $y $width]
  set pushed {}
  if { $slot == "" } {
    set slot [row_room $x $y $width]
    if { $slot == "" } {
      utl::error FLW 966 "gate eco 1.5: no room of [expr { $width / double($dbu) }] um within\
        $::env(ECO_SLOT_RADIUS) um of $name"
    }
    set pushed [lindex $slot 4]
  }
  lassign $slot gx gy orient distance
  dict set gate_distance $name [expr { $distance / double($dbu) }]
  set gate [new_inst [lindex $gate_sizes 0] "$wrapper.u_${kind}_gate.u_icg" $gx $gy]
  place_at $gate $gx $gy $orient
  $gate setPlacementStatus FIRM
  dict set new_gates [$gate getName] 1
  foreach inst $pushed {
    $inst setPlacementStatus PLACED
    lappend displaced $inst
  }
  if { [llength $pushed] > 0 } {
    puts "gate eco 1.5: $name gate at [format %.1f [expr { $distance / double($dbu) }]] um pushes\
      [join [lmap i $pushed { $i getName }] {, }] aside"
  }
  set gated [new_net "$wrapper.u_${kind}_gate.gclk"]
  $iterm disconnect
  $iterm connect $gated
  [$gate findITerm CLK] connect $pin_net
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm ENA] connect [expr { $kind == "read" ? $read_enable : $write_enable }]
  set scan_net [nearest_scan_leaf [list $gx $gy]]
  [$gate findITerm SE] connect $scan_net
  eco_touch_net $pin_net
  eco_touch_net $scan_net
  lappend gates [list $gate $iterm]
}
eco_touch_net $write_enable
eco_touch_net $read_enable
puts "gate eco 1.5: [llength $gates] gates behind their leaves, within\
  [format %.1f [tcl::mathfunc::max {*}[dict values $gate_distance]]] um of their pins"

# Place the new cells and route the changed nets
proc place_and_route { label } {
  log_cmd detailed_placement
  check_placement
  foreach inst $::displaced {
    if { [$inst getPlacementStatus] == "PLACED" } {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          eco_touch_net $net
        }
      }
      $inst setPlacementStatus FIRM
    }
  }
  log_cmd global_route -end_incremental
  lassign [eco_detailed_route $label] violations seconds
  incr ::route_seconds $seconds
  set ::route_violations $violations
  eco_extract
  log_cmd global_route -start_incremental
}

set route_seconds 0
place_and_route gates

# Choose each gate's size on the routed wires
# A swap keeps the wires. The size that brings its pin's ends nearest their
# goal wins, among those whose pin slew stays within the bound.
proc size_gate { gate iterm } {
  set best ""
  foreach size $::gate_sizes {
    $gate swapMaster [master $size]
    set slew [pin_slew $iterm]
    lassign [pin_need $iterm] need value
    set score [expr { $need + ($slew > $::env(ECO_GATE_SLEW) ? 1000.0 : 0.0) }]
    if { $best == "" || $score < $best_score - 0.05 } {
      set best $size
      set best_score $score
    }
  }
  $gate swapMaster [master $best]
  return $best
}

# Move a leaf's input to a tap net
proc set_tap { name net_name } {
  set leaf [dict get $::leaves $name]
  set net [[ord::get_db_block] findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 967 "gate eco 1.5: tap net $net_name of $name is gone"
  }
  set input [$leaf findITerm A]
  if { [$input getNet] == $net } {
    return 0
  }
  eco_touch_net [$input getNet]
  $input disconnect
  $input connect $net
  eco_touch_net $net
  return 1
}

# Taps
# A branch may take its leaf's input from its leaf's own input net, or from a
# net that clocks register files only: up its chain, or beside it within the
# tap radius. Each such net gains at most one leaf, and the top net of each
# chain keeps at least one leaf, so that no net above it loses its load.
# The taps are chosen together, on the ends' slack with common-path credit:
# each pin's miss at its own input net is measured, a tap's effect is first
# predicted from the start arrival of its net (late FF for a write pin, late
# SS for a read pin) and the distance to it, and then measured once tried.
# Read pins count first, because a read cone's setup has no other cure, then
# write pins, whose hold a delay cell can mend, then the time by which a pin
# comes earlier than it needs. Each assignment is routed and timed, and the
# best one measured is kept.
proc chain_top { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return [$net getName]
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if { [subtree_registers $up] > 0 } {
      return [$net getName]
    }
    set net $up
  }
}

proc net_arrival { net_name } {
  set driver [net_driver [[ord::get_db_block] findNet $net_name]]
  return [concat [clock_arrival $driver slow] [clock_arrival $driver fast]]
}

# The nets that clock register files only, their tops and start arrivals
set pool [dict create]
set gate_nets [dict create]
foreach pair $gates {
  lassign $pair gate iterm
  dict set gate_nets [[[$gate findITerm CLK] getNet] getName] 1
  dict set gate_nets [[[$gate findITerm GCLK] getNet] getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] != "CLOCK" && ![string match clknet_* $name] } {
    continue
  }
  if { [dict exists $gate_nets $name] } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || ![is_buffer [$driver getInst]] || [llength [net_loads $net]] == 0 } {
    continue
  }
  if { [subtree_registers $net] > 0 } {
    continue
  }
  dict set pool $name [list [chain_top $name] [net_arrival $name] [eco_centre [$driver getInst]]]
}
puts "gate eco 1.5: [dict size $pool] nets clock register files only"

set taps [dict create]
set movable [dict create]
foreach iterm $macro_pins {
  set name [pin_name $iterm]
  set parent [lindex [dict get $chains $name] 0]
  dict set taps $name $parent
  if { [dict exists $pool $parent] } {
    dict set movable $name 1
  }
}
set start_parent $taps
set iterm_of [dict create]
foreach iterm $macro_pins {
  dict set iterm_of [pin_name $iterm] $iterm
}

# Late arrival that a pin's end follows: FF for a write pin, SS for a read pin
proc pin_corner_index { name } {
  return [expr { [string match */wclk $name] ? 3 : 1 }]
}

proc leaf_distance { name net } {
  set leaf [dict get $::leaves $name]
  return [expr { [eco_distance [eco_centre $leaf] [lindex [dict get $::pool $net] 2]] / double($::dbu) }]
}

# The nets each pin may tap, its own input net first
proc tap_candidates { name } {
  set parent [dict get $::start_parent $name]
  set found [list $parent]
  dict for {net entry} $::pool {
    if { $net == $parent } {
      continue
    }
    if { [lsearch -exact [dict get $::chains $name] $net] < 0 && [leaf_distance $name $net] > $::env(ECO_TAP_RADIUS) } {
      continue
    }
    lappend found $net
  }
  return $found
}

# Predicted miss of a pin on a net: measured where tried, else its miss on its
# own input net less the earlier arrival, plus the wire beyond its own
proc predicted_need { name net } {
  if { [dict exists $::measured "$name $net"] } {
    return [dict get $::measured "$name $net"]
  }
  set parent [dict get $::start_parent $name]
  set index [pin_corner_index $name]
  set gain [expr { [lindex [dict get $::pool $parent] 1 $index] - [lindex [dict get $::pool $net] 1 $index] }]
  set wire [expr { max(0.0, [leaf_distance $name $net] - [leaf_distance $name $parent]) }]
  return [expr { [dict get $::need0 $name] - $gain + $::env(ECO_TAP_WIRE_PS) * $wire }]
}

# Score of a set of misses: read pins short, their sum, write pins short,
# their sum, and the time beyond the margin by which pins come early
proc score_needs { entries } {
  set score {0 0.0 0 0.0 0.0}
  foreach { name need } $entries {
    lassign $score read_count read_sum write_count write_sum early
    if { $need > 0 } {
      if { [string match */rclk $name] } {
        incr read_count
        set read_sum [expr { $read_sum + $need }]
      } else {
        incr write_count
        set write_sum [expr { $write_sum + $need }]
      }
    }
    set early [expr { $early + max(0.0, -$need - $::env(ECO_EARLY_ALLOWANCE)) }]
    set score [list $read_count $read_sum $write_count $write_sum $early]
  }
  return $score
}

proc score_less { a b } {
  foreach x $a y $b {
    if { $x < $y - 0.05 } {
      return 1
    }
    if { $x > $y + 0.05 } {
      return 0
    }
  }
  return 0
}

# Each top keeps at least one leaf below it
proc tops_kept { assignment } {
  set count [dict create]
  dict for {name net} $assignment {
    if { [dict exists $::pool $net] } {
      dict incr count [lindex [dict get $::pool $net] 0]
    }
  }
  foreach top $::tops {
    if { ![dict exists $count $top] } {
      return 0
    }
  }
  return 1
}

# Depth-first search over the pins that miss, with the others on their own
# input nets; a partial score already no better than the best is cut
proc solve_taps { } {
  set ::best_assignment ""
  set ::best_score ""
  set order [lsort -command { apply { { a b } {
    set ra [string match */rclk $a]
    set rb [string match */rclk $b]
    if { $ra != $rb } { return [expr { $rb - $ra }] }
    expr { [dict get $::need0 $b] > [dict get $::need0 $a] ? 1 : -1 } } } } $::needy]
  set base [dict create]
  dict for {name parent} $::start_parent {
    dict set base $name $parent
  }
  solve_step $order $base [dict create] {}
  return $::best_assignment
}

proc solve_step { order assignment gained entries } {
  if { [llength $order] == 0 } {
    if { ![tops_kept $assignment] } {
      return
    }
    set score [score_needs $entries]
    if { $::best_score == "" || [score_less $score $::best_score] } {
      set ::best_score $score
      set ::best_assignment $assignment
    }
    return
  }
  if { $::best_score != "" && ![score_less [score_needs $entries] $::best_score] } {
    return
  }
  set name [lindex $order 0]
  set options {}
  foreach net [tap_candidates $name] {
    if { [dict exists $gained $net] } {
      continue
    }
    lappend options [list $net [predicted_need $name $net]]
  }
  set options [lrange [lsort -real -index 1 $options] 0 [expr { $::env(ECO_TAP_OPTIONS) - 1 }]]
  if { [lsearch -exact -index 0 $options [dict get $::start_parent $name]] < 0 } {
    lappend options [list [dict get $::start_parent $name] [predicted_need $name [dict get $::start_parent $name]]]
  }
  foreach option $options {
    lassign $option net need
    set next_gained $gained
    if { $net != [dict get $::start_parent $name] } {
      dict set next_gained $net 1
    }
    solve_step [lrange $order 1 end] [dict replace $assignment $name $net] $next_gained [concat $entries [list $name $need]]
  }
}

foreach pair $gates {
  size_gate {*}$pair
}
set tops [lsort -unique [lmap name [dict keys $movable] { lindex [dict get $pool [dict get $start_parent $name]] 0 }]]
set measured [dict create]
set need0 [dict create]
set needy {}
foreach pair $gates {
  lassign $pair gate iterm
  set name [pin_name $iterm]
  lassign [pin_need $iterm] need value
  dict set need0 $name $need
  if { [dict exists $movable $name] } {
    dict set measured "$name [dict get $start_parent $name]" $need
    if { $need > 0 } {
      lappend needy $name
    }
  }
  puts "gate eco 1.5: $name on its own input net [dict get $start_parent $name], end [format %.1f $value] ps,\
    [format %.1f $need] ps under its goal[expr { [dict exists $movable $name] ? {} : {, held: its net clocks registers} }]"
}
set best_measured_score [score_needs [concat {*}[lmap name [dict keys $need0] { list $name [dict get $need0 $name] }]]]
set best_measured $start_parent
set tap_rounds 0
set removed_tree {}
for { set round 1 } { $round <= $::env(ECO_TAP_ROUNDS) && [llength $needy] > 0 } { incr round } {
  set assignment [solve_taps]
  if { $assignment == "" } {
    break
  }
  set moves {}
  dict for {name net} $assignment {
    if { [dict get $taps $name] != $net } {
      lappend moves "$name to $net (predicted [format %.1f [predicted_need $name $net]] ps)"
    }
  }
  if { [llength $moves] == 0 } {
    puts "gate eco 1.5: round $round keeps the taps"
    break
  }
  incr tap_rounds
  puts "gate eco 1.5: round $round, [llength $moves] taps: [join $moves {; }]"
  dict for {name net} $assignment {
    set_tap $name $net
  }
  set taps $assignment
  place_and_route "taps_$round"
  foreach pair $gates {
    size_gate {*}$pair
  }
  set entries {}
  foreach pair $gates {
    lassign $pair gate iterm
    set name [pin_name $iterm]
    lassign [pin_need $iterm] need value
    lappend entries $name $need
    if { [dict exists $movable $name] } {
      dict set measured "$name [dict get $taps $name]" $need
    }
    puts "gate eco 1.5: round $round, $name on [dict get $taps $name], end [format %.1f $value] ps, [format %.1f $need] ps under its goal"
  }
  set score [score_needs $entries]
  puts "gate eco 1.5: round $round scores [join [lmap v $score { format %.1f $v }] /] (read pins short, their sum,\
    write pins short, their sum, time early)"
  if { [score_less $score $best_measured_score] } {
    set best_measured_score $score
    set best_measured $taps
  }
}
if { $best_measured != $taps } {
  puts "gate eco 1.5: back to the best measured taps, scoring [join [lmap v $best_measured_score { format %.1f $v }] /]"
  dict for {name net} $best_measured {
    set_tap $name $net
  }
  set taps $best_measured
}
set removed_tree [concat $removed_tree [remove_dead_buffers]]
place_and_route taps
foreach pair $gates {
  size_gate {*}$pair
}

# A pin still short whose leaf hangs on a net that clocks register files only
# takes a stronger leaf of the same input load, where that helps
set leaves_strengthened {}
foreach pair $gates {
  lassign $pair gate iterm
  set name [pin_name $iterm]
  lassign [pin_need $iterm] need value
  if { $need <= 0 || ![dict exists $pool [dict get $taps $name]] } {
    continue
  }
  set leaf [dict get $leaves $name]
  set best [$leaf getMaster]
  set best_need $need
  foreach size $::env(ECO_LEAF_SIZES) {
    $leaf swapMaster [master $size]
    lassign [pin_need $iterm] trial value
    if { $trial < $best_need - 0.5 } {
      set best [master $size]
      set best_need $trial
    }
  }
  $leaf swapMaster $best
  if { $best_need < $need } {
    $leaf setPlacementStatus PLACED
    eco_touch_net [[$leaf findITerm A] getNet]
    eco_touch_net [[$leaf findITerm Y] getNet]
    lappend leaves_strengthened [$leaf getName]
    puts "gate eco 1.5: [$leaf getName] as [$best getName] for $name, [format %.1f $need] -> [format %.1f $best_need] ps short"
  }
}
if { [llength $leaves_strengthened] > 0 } {
  place_and_route leaves_strengthened
  foreach pair $gates {
    size_gate {*}$pair
  }
}

set levels [dict create]
foreach iterm $macro_pins {
  set name [pin_name $iterm]
  set tap [dict get $taps $name]
  set level [lsearch -exact [dict get $chains $name] $tap]
  dict set levels $name [expr { $level >= 0 ? $level : "beside" }]
}
set removed_tree [concat $removed_tree [remove_dead_buffers]]
foreach pair $gates {
  lassign $pair gate iterm
  set name [pin_name $iterm]
  puts "gate eco 1.5: $name taps [[[[dict get $leaves $name] findITerm A] getNet] getName], level [dict get $levels $name],\
    gate [[$gate getMaster] getName]"
}

# Size each leaf for its gate's clock pin, among the buffers whose input is as
# large as the leaf's, so that the tapped net sees no change
proc size_leaf { name gate } {
  set leaf [dict get $::leaves $name]
  set slew [pin_slew [$gate findITerm CLK]]
  if { $slew <= $::env(ECO_GATE_SLEW) } {
    return 0
  }
  $leaf setPlacementStatus PLACED
  $leaf swapMaster [master $::env(ECO_LEAF_STRONG)]
  eco_touch_net [[$leaf findITerm A] getNet]
  eco_touch_net [[$leaf findITerm Y] getNet]
  puts "gate eco 1.5: [$leaf getName] as $::env(ECO_LEAF_STRONG) for a slew of [format %.1f $slew] ps at its gate"
  return 1
}
set leaves_sized 0
foreach pair $gates {
  lassign $pair gate iterm
  incr leaves_sized [size_leaf [pin_name $iterm] $gate]
}
if { $leaves_sized > 0 } {
  place_and_route leaves
}

# Repair the enables and the ends of the changed nets
# Every other cell and net is held, so that the repair buffers only the new
# nets and sizes only new cells. The clock branches are held too.
foreach pair $gates {
  [lindex $pair 0] setDoNotTouch 1
}
dict for {name leaf} $leaves {
  $leaf setDoNotTouch 1
}
proc short_end_nets { } {
  set nets [dict create]
  foreach group {max min} {
    foreach path [find_timing_paths -path_delay $group -group_path_count 5000 -slack_max 0] {
      foreach net [get_nets -quiet -of_objects [get_property $path endpoint]] {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return $nets
}

set repair_rounds_run 0
for { set round 1 } { $round <= $::env(ECO_REPAIR_ROUNDS) } { incr round } {
  set touched_nets [eco_changed_nets]
  dict for {name flag} [short_end_nets] {
    dict set touched_nets $name 1
  }
  foreach pair $gates {
    foreach pin {CLK GCLK} {
      dict unset touched_nets [[[[lindex $pair 0] findITerm $pin] getNet] getName]
    }
  }
  dict for {name leaf} $leaves {
    dict unset touched_nets [[[$leaf findITerm A] getNet] getName]
  }
  lassign [eco_endpoint_slack $touched_nets] ends setup hold
  set worst_setup [worst_slack -max -corner slow]
  set worst_hold [worst_slack -min -corner fast]
  puts "gate eco 1.5: repair round $round, $ends ends on changed nets, setup [eco_ps $setup] ps, hold [eco_ps $hold] ps;\
    worst setup at SS [eco_ps $worst_setup] ps, hold at FF [eco_ps $worst_hold] ps"
  if { $setup != "" && $setup >= $::env(ECO_SETUP_MARGIN) && ($hold == "" || $hold >= 0) && $worst_setup >= 0
       && $worst_hold >= 0 } {
    break
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      continue
    }
    set keep 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && [$term isOutputSignal] && [dict exists $touched_nets [$net getName]] } {
        set keep 0
      }
    }
    if { $keep && [dict exists $start_cells [$inst getName]] } {
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if { ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial] } {
      lappend held_nets $net
    }
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  incr repair_rounds_run
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  log_cmd repair_design
  repair_timing_helper -setup
  repair_timing_helper -hold
  foreach inst $held_insts {
    if { ![catch { $inst getName }] } {
      $inst setDoNotTouch 0
    }
  }
  foreach net $held_nets {
    if { ![catch { $net getName }] } {
      $net setDoNotTouch 0
    }
  }
  place_and_route "repair_$round"
}
foreach pair $gates {
  [lindex $pair 0] setDoNotTouch 0
}
dict for {name leaf} $leaves {
  $leaf setDoNotTouch 0
}

# Mend the last hold misses with a delay cell at each end
# A register file's end may take one only where no tap avoids it; those are
# listed with their paths.
set hold_cells {}
set hold_cell_insts {}
set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
  -slack_max [expr { $::env(ECO_HOLD_TARGET) }]]
foreach path $hold_paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if { [lsearch -exact $hold_cells $name] >= 0 } {
    continue
  }
  set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
  lappend hold_cells $name
  lappend hold_cell_insts [get_full_name $cell]
  puts "gate eco 1.5: [get_full_name $cell] ahead of $name from [get_full_name [get_property $path startpoint]],\
    hold [format %.1f [get_property $path slack]] ps"
}
if { [llength $hold_cells] > 0 } {
  foreach name $hold_cell_insts {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      eco_touch_net [$term getNet]
    }
  }
  place_and_route hold
}
log_cmd global_route -end_incremental

set drc_markers [eco_check_drc]
puts "gate eco 1.5: check_drc finds $drc_markers violations"

# Fill the gaps again and give every cell its supply
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Give the gates and the start cells their own status
foreach pair $gates {
  [lindex $pair 0] setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    set status [lindex [dict get $start_cells $name] 4]
    if { [$inst getPlacementStatus] != $status } {
      $inst setPlacementStatus $status
    }
  }
}

# Count the changes
set end_cells [eco_cell_record]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name start} $start_cells {
  if { ![dict exists $end_cells $name] } {
    lappend removed $name
    continue
  }
  set end [dict get $end_cells $name]
  if { [lindex $start 0] != [lindex $end 0] } {
    lappend resized $name
  }
  if { [lrange $start 1 3] != [lrange $end 1 3] } {
    lappend moved $name
  }
}
dict for {name end} $end_cells {
  if { ![dict exists $start_cells $name] } {
    lappend added $name
  }
}
set end_wires [eco_wire_record]
set rerouted {}
set new_nets 0
dict for {name wire} $end_wires {
  if { ![dict exists $start_wires $name] } {
    incr new_nets
  } elseif { [dict get $start_wires $name] != $wire } {
    lappend rerouted $name
  }
}

# Time the result on extracted wires
eco_extract
set setup_ss [worst_slack -max -corner slow]
set hold_ff [worst_slack -min -corner fast]
set hold_ss [worst_slack -min -corner slow]
set setup_ff [worst_slack -max -corner fast]
set table {}
set worst_late -1e9
set worst_early 1e9
set worst_slew 0.0
set worst_gate_slew 0.0
foreach pair $gates {
  lassign $pair gate iterm
  set name [pin_name $iterm]
  set shift [shifts [arrivals $iterm] [dict get $start_arrival $name]]
  set slew [pin_slew $iterm]
  set gate_slew [pin_slew [$gate findITerm CLK]]
  foreach value $shift {
    set worst_late [expr { max($worst_late, $value) }]
    set worst_early [expr { min($worst_early, $value) }]
  }
  set worst_slew [expr { max($worst_slew, $slew) }]
  set worst_gate_slew [expr { max($worst_gate_slew, $gate_slew) }]
  set leaf [dict get $leaves $name]
  lappend table [list $name [$gate getName] [[$gate getMaster] getName] [$leaf getName] [[$leaf getMaster] getName] \
    [[[$leaf findITerm A] getNet] getName] [dict get $levels $name] [dict get $gate_distance $name] $shift $slew $gate_slew]
}
set end_write_hold 1e6
set end_read_setup 1e6
set ends_table {}
foreach macro $macros {
  set ends [macro_ends $macro]
  set end_write_hold [expr { min($end_write_hold, [lindex $ends 0]) }]
  set end_read_setup [expr { min($end_read_setup, [lindex $ends 2]) }]
  lappend ends_table [list [$macro getName] [dict get $start_ends [$macro getName]] $ends]
}
set gating_setup [worst_of [find_timing_paths -to [get_pins u_accum.*g_macros.*_gate.u_icg/ENA] -path_delay max \
  -corner slow -sort_by_slack]]
set gating_hold [worst_of [find_timing_paths -to [get_pins u_accum.*g_macros.*_gate.u_icg/ENA] -path_delay min \
  -corner fast -sort_by_slack]]

# The repair's new cells, with the ends they drive and the start of each
# end's worst hold path at FF: on the register files' write ports they are
# the delay cells that no tap avoided
set known [dict create]
foreach pair $gates {
  dict set known [[lindex $pair 0] getName] 1
}
foreach cell [concat [list $write_inverter $read_nand] $and_cells] {
  dict set known [$cell getName] 1
}
set repair_cells {}
dict for {name end} $end_cells {
  if { [dict exists $start_cells $name] || [dict exists $known $name] || [string match FILLER* $name] } {
    continue
  }
  set inst [$block findInst $name]
  set output [lindex [lmap t [$inst getITerms] { if { [$t isOutputSignal] } { set t } else { continue } }] 0]
  set ends {}
  foreach load [net_loads [$output getNet]] {
    lappend ends [pin_name $load]
  }
  set starts {}
  foreach end $ends {
    set paths [find_timing_paths -to [get_pins $end] -path_delay min -corner fast -sort_by_slack]
    if { [llength $paths] > 0 } {
      lappend starts "[get_full_name [get_property [lindex $paths 0] startpoint]]:[format %.1f [get_property [lindex $paths 0] slack]]"
    }
  }
  lappend repair_cells [list $name [[$inst getMaster] getName] $ends $starts]
}
set repair_report [open $::env(ECO_REPAIR_CELLS) w]
puts $repair_report "cell\tmaster\tloads\tworst_hold_start_and_slack_ff_ps"
set macro_ends_buffered 0
foreach row [lsort -index 0 $repair_cells] {
  lassign $row name cell ends starts
  if { [llength [lsearch -all -glob $ends *u_macro/w*]] > 0 } {
    incr macro_ends_buffered
  }
  puts $repair_report [join [list $name $cell [join $ends ,] [join $starts ,]] "\t"]
}
close $repair_report

# Write the results
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set gate_report [open $::env(ECO_GATES) w]
puts $gate_report [join {pin gate size leaf leaf_size tap_net tap_level gate_distance_um shift_ss_early_ps shift_ss_late_ps
  shift_ff_early_ps shift_ff_late_ps pin_slew_ps gate_clock_slew_ps} "\t"]
foreach row $table {
  lassign $row pin gate size leaf leaf_size tap level distance shift slew gate_slew
  puts $gate_report [join [list $pin $gate $size $leaf $leaf_size $tap $level [format %.1f $distance] \
    {*}[lmap s $shift { format %.1f $s }] [format %.1f $slew] [format %.1f $gate_slew]] "\t"]
}
close $gate_report

set ends_report [open $::env(ECO_ENDS) w]
puts $ends_report [join {macro write_hold_ff_before write_setup_ss_before read_setup_ss_before read_hold_ff_before
  write_hold_ff_after write_setup_ss_after read_setup_ss_after read_hold_ff_after} "\t"]
foreach row $ends_table {
  lassign $row name before after
  puts $ends_report [join [concat [list $name] [lmap v [concat $before $after] { format %.1f $v }]] "\t"]
}
close $ends_report

set report [open $::env(ECO_REPORT) w]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  lassign [eco_split $names] logic fillers
  puts $report "cells_$label [llength $names]"
  puts $report "cells_${label}_logic [llength $logic]"
  puts $report "cells_${label}_fillers $fillers"
}
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_new $new_nets"
puts $report "gates [llength $gates]"
puts $report "gate_distance_worst_um [format %.1f [tcl::mathfunc::max {*}[dict values $gate_distance]]]"
puts $report "clock_tree_buffers_removed [llength $removed_tree]"
puts $report "taps_moved [llength [lmap v [dict values $levels] { if { $v != 0 } { set v } else { continue } }]]"
puts $report "tap_rounds $tap_rounds"
puts $report "leaves_sized $leaves_sized"
puts $report "leaves_strengthened [llength $leaves_strengthened]"
puts $report "hold_delay_cells [llength $hold_cells]"
puts $report "repair_cells [llength $repair_cells]"
puts $report "repair_cells_on_write_ports $macro_ends_buffered"
puts $report "gate_shift_latest_ps [format %.1f $worst_late]"
puts $report "gate_shift_earliest_ps [format %.1f $worst_early]"
puts $report "pin_slew_worst_ps [format %.1f $worst_slew]"
puts $report "gate_clock_slew_worst_ps [format %.1f $worst_gate_slew]"
puts $report "start_write_hold_ff_ps [format %.1f $start_write_hold]"
puts $report "start_read_setup_ss_ps [format %.1f $start_read_setup]"
puts $report "write_hold_ff_ps [format %.1f $end_write_hold]"
puts $report "read_setup_ss_ps [format %.1f $end_read_setup]"
puts $report "gating_setup_ss_ps [format %.1f $gating_setup]"
puts $report "gating_hold_ff_ps [format %.1f $gating_hold]"
puts $report "start_setup_ss_ps [format %.1f $start_setup]"
puts $report "start_hold_ff_ps [format %.1f $start_hold]"
puts $report "setup_ss_ps [format %.1f $setup_ss]"
puts $report "hold_ff_ps [format %.1f $hold_ff]"
puts $report "hold_ss_ps [format %.1f $hold_ss]"
puts $report "setup_ff_ps [format %.1f $setup_ff]"
puts $report "repair_rounds $repair_rounds_run"
puts $report "route_violations $route_violations"
puts $report "drc_markers $drc_markers"
puts $report "route_seconds $route_seconds"
puts $report "seconds [expr { [clock seconds] - $eco_began }]"
close $report

set changes [open $::env(ECO_CHANGES) w]
foreach {label names} [list removed $removed resized $resized moved $moved added $added] {
  foreach name [lsort $names] {
    puts $changes "$label\t$name"
  }
}
foreach name [lsort $rerouted] {
  puts $changes "rerouted\t$name"
}
foreach name [lsort [dict keys $eco_stale_nets]] {
  if { [$block findNet $name] != "NULL" } {
    puts $changes "changed_net\t$name"
  }
}
foreach name $hold_cells {
  puts $changes "hold_cell\t$name"
}
close $changes

# Draft the sign-off's [frozen] table
set except {}
foreach names [list $removed $resized $moved] {
  lassign [eco_split $names] logic fillers
  foreach name $logic {
    lappend except [string map {\\ {}} $name]
  }
}
foreach pair $gates {
  lassign $pair gate iterm
  lappend except [string map {\\ {}} [$gate getName]]
  lappend except [string map {\\ {}} [[$iterm getInst] getName]]
}
# The leaves whose input moved change the clock tree. New data-path cells
# change neither placement nor the tree, so the table cannot name them; the
# repair cells are listed in eco_repair_cells.tsv.
dict for {name net} $taps {
  if { $net != [dict get $start_parent $name] } {
    lappend except [string map {\\ {}} [[dict get $leaves $name] getName]]
  }
}
set frozen [open $::env(ECO_FROZEN) w]
puts $frozen "# Generated by flow/scripts/engine_gate_eco_1_5.tcl (make engine-gate-eco-1-5), do not edit"
puts $frozen "\[frozen\]"
puts $frozen "start = \"$::env(ECO_FROZEN_START)\""
puts $frozen "keep = \[\"placement\", \"clock_tree\", \"pins\", \"pin_order\", \"outline\", \"ports\"\]"
puts $frozen "except = \["
foreach name [lsort -unique $except] {
  puts $frozen "  \"$name\","
}
puts $frozen "\]"
puts $frozen "reason = \"the clock-gate ECO puts [llength $gates] clock gates behind the register files' leaf buffers,\
beside their pins, moves [llength [lmap v [dict values $levels] { if { $v != 0 } { set v } else { continue } }]] leaves'\
inputs to nets that clock register files only ([llength $removed_tree] tree buffers out), adds their enables and\
repairs the nets it changed; it removes [llength [lindex [eco_split $removed] 0]], resizes\
[llength [lindex [eco_split $resized] 0]] and moves [llength [lindex [eco_split $moved] 0]] start cells, adds\
[llength $hold_cell_insts] delay cells and [llength $repair_cells] repair cells, $macro_ends_buffered of them on register file\
write ports that no tap could clock early enough (eco_repair_cells.tsv)\""
close $frozen

puts "gate eco 1.5: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved]; nets rerouted [llength $rerouted], new $new_nets"
puts "gate eco 1.5: pin shifts [format %.1f $worst_early] to [format %.1f $worst_late] ps, worst pin slew\
  [format %.1f $worst_slew] ps, gate clock slew [format %.1f $worst_gate_slew] ps"
puts "gate eco 1.5: write port hold at FF [format %.1f $start_write_hold] -> [format %.1f $end_write_hold] ps,\
  read cone setup at SS [format %.1f $start_read_setup] -> [format %.1f $end_read_setup] ps"
puts "gate eco 1.5: worst setup at SS [format %.1f $setup_ss] ps, worst hold at FF [format %.1f $hold_ff] ps"
