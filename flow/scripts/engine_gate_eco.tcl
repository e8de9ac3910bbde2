# Engine clock-gate ECO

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

proc master { name } {
  set cell [[ord::get_db] findMaster $name]
  if { $cell == "NULL" } {
    utl::error FLW 940 "engine gate eco: no cell $name"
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

# Remove buffers left driving nothing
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
    utl::error FLW 941 "engine gate eco: no rising clock arrival at [pin_name $iterm] at the $corner corner"
  }
  return [list $early $late]
}

proc arrivals { iterm } {
  return [concat [clock_arrival $iterm slow] [clock_arrival $iterm fast]]
}

# Shifts of arrivals against a start, in ps: early and late at SS, then at FF
proc shifts { now start } {
  return [lmap a $now b $start { expr { $a - $b } }]
}

# Distance of shifts outside the window, and from the window's middle
# The late arrival may not come later, for the hold of the write port, and
# the early one may come at most the window earlier, for the setup.
proc window_error { shifts } {
  lassign $shifts slow_early slow_late fast_early fast_late
  set outside 0.0
  foreach late [list $slow_late $fast_late] early [list $slow_early $fast_early] {
    set outside [expr { max($outside, $late - $::window_late, -$::window_early - $early) }]
  }
  set mean [expr { ($slow_early + $slow_late + $fast_early + $fast_late) / 4.0 }]
  set middle [expr { abs($mean + ($::window_early - $::window_late) / 2.0) }]
  return [list $outside $middle]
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
    utl::error FLW 942 "engine gate eco: [llength $found] registers named $name"
  }
  set inst [lindex $found 0]
  set output [$inst findITerm QN]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    utl::error FLW 943 "engine gate eco: register $name has no inverted output"
  }
  return [list $inst [$output getNet]]
}

set window_late $::env(ECO_WINDOW_LATE)
set window_early $::env(ECO_WINDOW_EARLY)
set gate_sizes $::env(ECO_GATE_SIZES)

# Record the start
set start_cells [eco_cell_record]
set start_wires [eco_wire_record]
set start_pins [eco_pin_record]
set eco_stale_nets [dict create]
eco_extract
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
puts "engine gate eco: start setup at SS [format %.1f $start_setup] ps, hold at FF [format %.1f $start_hold] ps"

# Find the register files' clock pins and their leaves
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(ECO_MACRO) } {
    continue
  }
  foreach pin {rclk wclk} {
    lappend macro_pins [$inst findITerm $pin]
  }
}
set macro_pins [lsort -command { apply { { a b } { string compare [pin_name $a] [pin_name $b] } } } $macro_pins]
if { [llength $macro_pins] != 24 } {
  utl::error FLW 944 "engine gate eco: [llength $macro_pins] register file clock pins, not 24"
}

set start_arrival [dict create]
set start_leaf [dict create]
set parent_siblings [dict create]
set leaf_siblings [dict create]
foreach iterm $macro_pins {
  set name [pin_name $iterm]
  set leaf [[net_driver [$iterm getNet]] getInst]
  dict set start_arrival $name [arrivals $iterm]
  dict set start_leaf $name [$leaf getName]
  set others [lmap load [net_loads [$iterm getNet]] { if { $load != $iterm } { set load } else { continue } }]
  dict set leaf_siblings $name [lmap load $others { list [pin_name $load] [arrivals $load] }]
  set parent_net [[$leaf findITerm A] getNet]
  foreach load [net_loads $parent_net] {
    if { [$load getInst] != $leaf } {
      dict set parent_siblings [pin_name $load] [arrivals $load]
    }
  }
  puts "engine gate eco: $name on [$leaf getName] ([[$leaf getMaster] getName], [llength $others] other sinks),\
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

# Write gates' enable
# Every register of the design has only an inverted output, so each enable is
# built from those.
lassign [register_output u_accum.result_valid] result_inst result_valid_n
lassign [$result_inst getLocation] x y
set write_inverter [new_inst $::env(ECO_INVERTER) eco_write_clock_enable_inv $x $y]
set write_enable [new_net eco_write_clock_enable]
[$write_inverter findITerm A] connect $result_valid_n
[$write_inverter findITerm Y] connect $write_enable
eco_touch_net $result_valid_n

# Read gates' enable: an operation in e5 or a busy drain
# tag_valid | ~drain_idle is the OR of tag_valid, active, reading, drn_valid
# and the four count bits, so a NAND of two ANDs of their inverted outputs.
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
# The start cells are fixed, so the legalizer would push a gate that does not
# fit where the leaf stood far away. Each gate goes instead into the nearest
# gap of the rows that takes the widest size.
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
      lappend objects [$inst getBBox]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend objects [$blockage getBBox]
  }
  foreach box $objects {
    foreach row $::row_list {
      lassign $row bottom top left right
      if { [$box yMin] < $top && [$box yMax] > $bottom } {
        dict lappend ::row_used $bottom [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc row_slot { x y width } {
  set radius [expr { $::env(ECO_SLOT_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set best ""
  foreach row $::row_list {
    lassign $row bottom top left right site orient
    if { abs($bottom - $y) > $radius } {
      continue
    }
    set start $left
    foreach used [lsort -integer -index 0 [dict get $::row_used $bottom]] {
      lassign $used used_left used_right
      if { $used_left - $start >= $width } {
        set candidate [expr { min(max($x, $start), $used_left - $width) }]
        set candidate [expr { $left + (($candidate - $left + $site - 1) / $site) * $site }]
        if { $candidate + $width <= $used_left } {
          set distance [expr { abs($candidate - $x) + abs($bottom - $y) }]
          if { $best == "" || $distance < [lindex $best 0] } {
            set best [list $distance $candidate $bottom $orient]
          }
        }
      }
      set start [expr { max($start, $used_right) }]
    }
  }
  if { $best == "" } {
    utl::error FLW 946 "engine gate eco: no free place of [expr { $width / 1000.0 }] um near ($x, $y)"
  }
  lassign $best distance slot_x slot_y orient
  dict lappend ::row_used $slot_y [list $slot_x [expr { $slot_x + $width }]]
  return [list $slot_x $slot_y $orient]
}

# Put a gate in place of each pin's leaf
# The leaf drives the macro pin alone, so the gate takes the leaf's place and
# input net, and the leaf goes. The gate is slower than the leaf, so a gate
# that comes late is moved up its branch below. Each gate starts at the
# widest size, so that no size chosen later moves it.
set gates {}
set removed_tree {}
set leaf_parents [dict create]
row_gaps_build
foreach iterm $macro_pins {
  set pin_net [$iterm getNet]
  set leaf [[net_driver $pin_net] getInst]
  if { [llength [net_loads $pin_net]] != 1 } {
    utl::error FLW 945 "engine gate eco: leaf [$leaf getName] drives more than [pin_name $iterm]"
  }
  set tap [[$leaf findITerm A] getNet]
  dict set leaf_parents [pin_name $iterm] [[[net_driver $tap] getInst] getName]
  lassign [$leaf getLocation] x y
  set macro_name [string map {\\ {}} [[$iterm getInst] getName]]
  set wrapper [string range $macro_name 0 [expr { [string last ".u_macro" $macro_name] - 1 }]]
  set kind [expr { [[$iterm getMTerm] getName] == "rclk" ? "read" : "write" }]
  [$leaf findITerm Y] disconnect
  [$leaf findITerm A] disconnect
  lappend removed_tree [$leaf getName]
  odb::dbInst_destroy $leaf
  set width [[master [lindex $gate_sizes 0]] getWidth]
  lassign [row_slot $x $y $width] x y orient
  set gate [new_inst [lindex $gate_sizes 0] "$wrapper.u_${kind}_gate.u_icg" $x $y]
  $gate setOrient $orient
  [$gate findITerm CLK] connect $tap
  [$gate findITerm GCLK] connect $pin_net
  [$gate findITerm ENA] connect [expr { $kind == "read" ? $read_enable : $write_enable }]
  set scan_net [nearest_scan_leaf [list $x $y]]
  [$gate findITerm SE] connect $scan_net
  eco_touch_net $tap
  eco_touch_net $pin_net
  eco_touch_net $scan_net
  lappend gates [list $gate $iterm]
}
eco_touch_net $write_enable
eco_touch_net $read_enable
puts "engine gate eco: [llength $gates] gates in place of their leaves"

# Place the new cells and route the changed nets
proc place_and_route { label } {
  log_cmd detailed_placement
  check_placement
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
# A swap keeps the wires, so every size is timed on the same extraction, and
# the final size is routed again.
proc size_gate { gate iterm } {
  set best ""
  foreach size $::gate_sizes {
    $gate swapMaster [master $size]
    set shift [shifts [arrivals $iterm] [dict get $::start_arrival [pin_name $iterm]]]
    lassign [window_error $shift] outside middle
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if { $slew > $::env(ECO_GATE_SLEW) } {
      set outside [expr { $outside + 1000.0 }]
    }
    if { $best == "" || $outside < $best_outside || ($outside == $best_outside && $middle < $best_middle) } {
      set best $size
      set best_outside $outside
      set best_middle $middle
      set best_shift $shift
    }
  }
  $gate swapMaster [master $best]
  return [list $best $best_outside $best_shift]
}

# Taps up each gate's branch
# The gate is slower than the leaf it replaces, so it may take its clock from
# the leaf's parent's input or higher. Every gate is tried at each level of
# its branch in one routed pass a level, and keeps the level and size whose
# shifts lie nearest the window. A parent left without load then goes.
proc branch_nets { net levels } {
  set nets [list $net]
  for { set level 1 } { $level < $levels } { incr level } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc set_tap { gate net } {
  set tap [[$gate findITerm CLK] getNet]
  if { $tap == $net } {
    return 0
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  eco_touch_net $tap
  eco_touch_net $net
  return 1
}

set branches [dict create]
foreach pair $gates {
  set gate [lindex $pair 0]
  dict set branches [$gate getName] [branch_nets [[$gate findITerm CLK] getNet] [expr { $::env(ECO_TAP_LEVELS) + 1 }]]
}
set best_taps [dict create]
for { set level 0 } { $level <= $::env(ECO_TAP_LEVELS) } { incr level } {
  set moved 0
  foreach pair $gates {
    set gate [lindex $pair 0]
    set nets [dict get $branches [$gate getName]]
    incr moved [set_tap $gate [lindex $nets [expr { min($level, [llength $nets] - 1) }]]]
  }
  if { $level > 0 } {
    if { $moved == 0 } {
      break
    }
    place_and_route "level_$level"
  }
  foreach pair $gates {
    lassign $pair gate iterm
    set name [$gate getName]
    lassign [size_gate $gate $iterm] size outside shift
    lassign [window_error $shift] outside middle
    puts "engine gate eco: level $level, $name as $size on [[[$gate findITerm CLK] getNet] getName], shifts\
      [join [lmap s $shift { format %.1f $s }] /] ps"
    if { ![dict exists $best_taps $name] || $outside < [lindex [dict get $best_taps $name] 1]
         || ($outside == [lindex [dict get $best_taps $name] 1] && $middle < [lindex [dict get $best_taps $name] 2]) } {
      dict set best_taps $name [list $level $outside $middle]
    }
  }
}
set tap_moves {}
foreach pair $gates {
  set gate [lindex $pair 0]
  set level [lindex [dict get $best_taps [$gate getName]] 0]
  set nets [dict get $branches [$gate getName]]
  set_tap $gate [lindex $nets [expr { min($level, [llength $nets] - 1) }]]
  if { $level > 0 } {
    lappend tap_moves [list [$gate getName] $level]
  }
  puts "engine gate eco: [$gate getName] taps [[[$gate findITerm CLK] getNet] getName], $level levels above its leaf"
}
foreach name [remove_dead_buffers] {
  lappend removed_tree $name
}
place_and_route taps
foreach pair $gates {
  lassign $pair gate iterm
  size_gate $gate $iterm
}
foreach name [remove_dead_buffers] {
  lappend removed_tree $name
}

# Repair the enables and the ends of the changed nets
# Every other cell and net is held, so that the repair buffers only the new
# nets and sizes only new cells.
foreach pair $gates {
  [lindex $pair 0] setDoNotTouch 1
}
# Nets of the ends that miss setup or hold anywhere, which a moved tap can
# cause well away from the changed nets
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
  lassign [eco_endpoint_slack $touched_nets] ends setup hold
  puts "engine gate eco: round $round, $ends ends on changed nets, setup [eco_ps $setup] ps, hold [eco_ps $hold] ps"
  set worst_setup [worst_slack -max -corner slow]
  set worst_hold [worst_slack -min -corner fast]
  puts "engine gate eco: round $round, worst setup at SS [eco_ps $worst_setup] ps, hold at FF [eco_ps $worst_hold] ps"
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

# Size the gates again on the repaired wires
set sizes_changed 0
foreach pair $gates {
  lassign $pair gate iterm
  set before [[$gate getMaster] getName]
  lassign [size_gate $gate $iterm] size outside shift
  if { $size != $before } {
    eco_touch_net [[$gate findITerm CLK] getNet]
    eco_touch_net [[$gate findITerm GCLK] getNet]
    incr sizes_changed
  }
}

# Buffer a gate that cannot drive its pin's wire sharply enough
# A gate left on a long wire from the leaf's old place gets a strong clock
# buffer beside it, which drives the wire as the leaf did.
set gate_buffers {}
foreach pair $gates {
  lassign $pair gate iterm
  if { [get_property [get_pins [pin_name $iterm]] slew_max] <= $::env(ECO_GATE_SLEW) } {
    continue
  }
  set pin_net [$iterm getNet]
  lassign [$gate getLocation] x y
  row_gaps_build
  lassign [row_slot $x $y [[master $::env(ECO_GATE_BUFFER)] getWidth]] x y orient
  set buffer [new_inst $::env(ECO_GATE_BUFFER) "[$gate getName]_buffer" $x $y]
  $buffer setOrient $orient
  set gated [new_net "[$gate getName]_clock"]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $pin_net
  eco_touch_net $pin_net
  lappend gate_buffers [$buffer getName]
  incr sizes_changed
  puts "engine gate eco: [$gate getName] drives its pin through [$buffer getName]"
}
if { $sizes_changed > 0 } {
  place_and_route final
}
# Mend the last hold misses with a delay cell at each end
# The repair can leave a few ends on nets that the moved taps slowed at the
# other end. Each end under the target in the session gets a delay cell
# ahead of its pin.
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
  puts "engine gate eco: [get_full_name $cell] ahead of $name, hold [format %.1f [get_property $path slack]] ps"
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
puts "engine gate eco: check_drc finds $drc_markers violations"

# Fill the gaps again and give every cell its supply
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Give the start cells back their own status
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
foreach pair $gates {
  lassign $pair gate iterm
  set shift [shifts [arrivals $iterm] [dict get $start_arrival [pin_name $iterm]]]
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  foreach value $shift {
    set worst_late [expr { max($worst_late, $value) }]
    set worst_early [expr { min($worst_early, $value) }]
  }
  set worst_slew [expr { max($worst_slew, $slew) }]
  lappend table [list [pin_name $iterm] [$gate getName] [[$gate getMaster] getName] \
    [[net_driver [[$gate findITerm CLK] getNet]] getInst] $shift $slew]
}

# Shifts at the other sinks of the leaves' parents
set sibling_worst 0.0
set sibling_report {}
dict for {name start} $parent_siblings {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    lappend sibling_report [list $name removed]
    continue
  }
  set inst_name [file dirname $name]
  set iterm [[$block findInst $inst_name] findITerm [file tail $name]]
  set shift [shifts [arrivals $iterm] $start]
  foreach value $shift {
    if { abs($value) > abs($sibling_worst) } {
      set sibling_worst $value
    }
  }
  lappend sibling_report [list $name [lmap v $shift { format %.1f $v }]]
}
foreach row $sibling_report {
  puts "engine gate eco: sibling [lindex $row 0] shifts [join [lindex $row 1] /] ps"
}

# Write the results
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set gate_report [open $::env(ECO_GATES) w]
puts $gate_report "pin\tgate\tsize\ttap_driver\tshift_ss_early_ps\tshift_ss_late_ps\tshift_ff_early_ps\tshift_ff_late_ps\tslew_ss_ps"
foreach row $table {
  lassign $row pin gate size driver shift slew
  puts $gate_report [join [list $pin $gate $size [$driver getName] {*}[lmap s $shift { format %.1f $s }] \
    [format %.1f $slew]] "\t"]
}
close $gate_report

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
puts $report "clock_tree_buffers_removed [llength $removed_tree]"
puts $report "tap_moves [llength $tap_moves]"
puts $report "gate_buffers [llength $gate_buffers]"
puts $report "hold_delay_cells [llength $hold_cells]"
puts $report "gate_shift_latest_ps [format %.1f $worst_late]"
puts $report "gate_shift_earliest_ps [format %.1f $worst_early]"
puts $report "gate_slew_worst_ss_ps [format %.1f $worst_slew]"
puts $report "parent_sibling_shift_worst_ps [format %.1f $sibling_worst]"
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
close $changes

# Draft the sign-off's [frozen] table
# The exceptions are the start cells that the ECO removed, resized or moved,
# the new gates, which are new cells of the clock tree, and the register
# files, whose clock pins now hang on them.
set except {}
foreach names [list $removed $resized $moved] {
  lassign [eco_split $names] logic fillers
  foreach name $logic {
    lappend except [string map {\\ {}} $name]
  }
}
foreach name $gate_buffers {
  lappend except [string map {\\ {}} $name]
}
foreach pair $gates {
  lassign $pair gate iterm
  lappend except [string map {\\ {}} [$gate getName]]
  lappend except [string map {\\ {}} [[$iterm getInst] getName]]
}
set frozen [open $::env(ECO_FROZEN) w]
puts $frozen "# Generated by flow/scripts/engine_gate_eco.tcl (make engine-gate-eco), do not edit"
puts $frozen "\[frozen\]"
puts $frozen "start = \"$::env(ECO_FROZEN_START)\""
puts $frozen "keep = \[\"placement\", \"clock_tree\", \"pins\", \"pin_order\", \"outline\", \"ports\"\]"
puts $frozen "except = \["
foreach name [lsort -unique $except] {
  puts $frozen "  \"$name\","
}
puts $frozen "\]"
puts $frozen "reason = \"the clock-gate ECO puts [llength $gates] clock gates in place of the register files'\
leaf buffers ([llength $removed_tree] tree buffers out), adds their enables and repairs the nets it changed;\
it removes [llength [lindex [eco_split $removed] 0]], resizes [llength [lindex [eco_split $resized] 0]] and\
moves [llength [lindex [eco_split $moved] 0]] start cells\""
close $frozen

puts "engine gate eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved]; nets rerouted [llength $rerouted], new $new_nets"
puts "engine gate eco: gate shifts [format %.1f $worst_early] to [format %.1f $worst_late] ps, worst slew at SS\
  [format %.1f $worst_slew] ps"
puts "engine gate eco: worst setup at SS [format %.1f $setup_ss] ps, worst hold at FF [format %.1f $hold_ff] ps"
