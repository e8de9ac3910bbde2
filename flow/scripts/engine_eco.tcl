# Engine functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]
source [file join [file dirname [info script]] engine_eco_procs.tcl]
set eco_began [clock seconds]

# Read the layout tool's own netlist step and extraction
if { ![info exists ::env(ECO_HOOKS)] || $::env(ECO_HOOKS) == "" } {
  utl::error FLW 990 "engine eco: ECO_HOOKS names no file with eco_take_netlist; OpenROAD itself\
    has no command that makes a routed design take on a new netlist"
}
source $::env(ECO_HOOKS)

# Read the start layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
log_cmd read_sdc $::env(ECO_START_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record the start and time it
set start_cells [eco_cell_record]
set start_wires [eco_wire_record]
set start_pins [eco_pin_record]
set start_chains [eco_scan_chain_count]
eco_extract
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
puts "engine eco: start setup at SS [format %.1f $start_setup] ps, hold at FF [format %.1f $start_hold] ps"
puts "engine eco: start has [dict size $start_cells] cells, [dict size $start_wires] signal nets,\
  $start_chains scan chains"

# Take the fillers out and fix the start cells
# FIRM keeps each start cell where it stands through every legalization.
remove_fillers
set fixed 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "engine eco: fillers out, $fixed start cells fixed in place"

# Take on the new netlist
log_cmd global_route -start_incremental
set netlist_began [clock seconds]
eco_take_netlist $::env(ECO_TARGET)
set netlist_seconds [expr { [clock seconds] - $netlist_began }]

# Re-read the start constraints, whose cells the netlist step may have made
# anew, so that no constraint is lost
log_cmd read_sdc $::env(ECO_START_SDC)

# Sort the cells
set new_insts {}
set new_flops {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend new_insts $inst
    if { [eco_is_scan_flop $inst] } {
      lappend new_flops $inst
    }
  }
}
puts "engine eco: [llength $new_insts] new cells, [llength $new_flops] of them flops"

# Note the nets whose wires the ECO's own edits make stale
set eco_stale_nets [dict create]

# Hang each new flop and clock gate on the nearest leaf of its own gate
set clock_moves 0
set new_gates {}
foreach inst $new_insts {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend new_gates $inst
  }
}
foreach inst $new_flops {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [eco_clock_source $net] kind source root
  if { $kind ni {gate port} } {
    utl::error FLW 991 "engine eco: the clock of new flop [$inst getName] comes from $kind $source"
  }
  set leaves [eco_clock_leaves $root]
  set here [eco_centre $inst]
  set best ""
  set best_distance 0
  set on_leaf 0
  foreach leaf $leaves {
    lassign $leaf leaf_net where
    if { $leaf_net == $net } {
      set on_leaf 1
    }
    set distance [eco_distance $here $where]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    puts "engine eco: [$inst getName] clocked by [$net getName] of $kind $source, which has no tree"
  } elseif { !$on_leaf } {
    eco_move_pin $clock_pin $best
    incr clock_moves
    puts "engine eco: [$inst getName] clock moved from [$net getName] to leaf [$best getName] of $kind $source"
  } else {
    puts "engine eco: [$inst getName] clocked by leaf [$net getName] of $kind $source"
  }
}

# Clock each new gate where its kin among the start's gates is clocked
set start_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]] } {
    lappend start_gates $inst
  }
}
set gate_nets {}
set gate_kin [dict create]
foreach inst $new_gates {
  set kin ""
  set kin_length 0
  foreach gate $start_gates {
    set length [eco_common_prefix [$inst getName] [$gate getName]]
    if { $length > $kin_length } {
      set kin $gate
      set kin_length $length
    }
  }
  set clock_pin [$inst findITerm CLK]
  if { $kin != "" } {
    dict set gate_kin [$inst getName] [$kin getName]
  }
  if { $kin != "" && [[$kin findITerm CLK] getNet] != [$clock_pin getNet] } {
    eco_move_pin $clock_pin [[$kin findITerm CLK] getNet]
    incr clock_moves
    puts "engine eco: new clock gate [$inst getName] clocked with [$kin getName] by\
      [[[$kin findITerm CLK] getNet] getName]"
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated != "NULL" } {
    lappend gate_nets $gated
  }
}

# Move each new flop's scan enable to the nearest leaf of the enable tree
set enable_leaves {}
foreach net [$block getNets] {
  set pins 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SE" && [dict exists $start_cells [[$iterm getInst] getName]]
         && [eco_is_scan_flop [$iterm getInst]] } {
      incr pins
    }
  }
  if { $pins > 0 } {
    set driver [eco_net_driver $net]
    if { $driver != "NULL" } {
      dict set enable_leaves [$net getName] [list $net [eco_centre [$driver getInst]]]
    }
  }
}
set enable_moves 0
foreach inst $new_flops {
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if { $net != "NULL" && [dict exists $enable_leaves [$net getName]] } {
    continue
  }
  set here [eco_centre $inst]
  set best ""
  dict for {name leaf} $enable_leaves {
    set distance [eco_distance $here [lindex $leaf 1]]
    if { $best == "" || $distance < $best_distance } {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  eco_move_pin $enable_pin $best
  incr enable_moves
  puts "engine eco: [$inst getName] scan enable moved to leaf [$best getName]"
}

# Place the new cells
# Only they are movable; the start cells are FIRM.
log_cmd detailed_placement
check_placement

# Build the trees of new clock gates
# The start's trees stay as they are; the new buffers are placed anew.
set gate_tree_cells {}
set tree_nets {}
foreach net $gate_nets {
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    lappend tree_nets [$net getName]
  }
}
if { [llength $tree_nets] > 0 } {
  set before_tree [dict create]
  foreach inst [$block getInsts] {
    dict set before_tree [$inst getName] 1
  }
  log_cmd clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(ECO_CTS_ROOT) \
    -buf_list $::env(ECO_CTS_BUFFERS) -sink_clustering_size $::env(ECO_CTS_CLUSTER)
  foreach inst [$block getInsts] {
    if { ![dict exists $before_tree [$inst getName]] } {
      lappend gate_tree_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
          eco_touch_net [$iterm getNet]
        }
      }
    }
  }
  log_cmd detailed_placement
  check_placement
}
foreach inst $new_gates {
  utl::warn FLW 995 "engine eco: new clock gate [$inst getName] has a tree of its own\
    ([llength $gate_tree_cells] buffers for all new gates), balanced within but not against the start's trees"
}

# Give the clock behind a flop, through every clock gate
proc eco_flop_domain { inst } {
  lassign [eco_clock_source [[$inst findITerm CLK] getNet]] kind source root
  while { $kind == "gate" } {
    set gate [[ord::get_db_block] findInst $source]
    lassign [eco_clock_source [[$gate findITerm CLK] getNet]] kind source root
  }
  return $source
}

# Splice each new flop into the link of its clock's chains nearest it
# Nearest by the sum of the distances to both ends, between two flops.
set chain_flops [dict create]
set chain_domain [dict create]
for { set chain 0 } { $chain < $start_chains } { incr chain } {
  lassign [eco_trace_chain $chain] entry flops links
  dict set chain_flops $chain $flops
  if { [llength $flops] > 0 } {
    dict set chain_domain $chain [eco_flop_domain [lindex $flops 0]]
  }
}
# Keep the link that the target netlist gave a flop that synthesis renamed
set spliced 0
set kept_links 0
foreach inst $new_flops {
  set si [$inst findITerm SI]
  if { [$si getNet] != "NULL" } {
    if { [eco_net_driver [$si getNet]] != "NULL" || [llength [[$si getNet] getBTerms]] > 0 } {
      incr kept_links
      puts "engine eco: [$inst getName] keeps its chain link"
      continue
    }
    $si disconnect
  }
  set domain [eco_flop_domain $inst]
  set here [eco_centre $inst]
  set best ""
  dict for {chain flops} $chain_flops {
    if { [dict get $chain_domain $chain] != $domain } {
      continue
    }
    for { set position 1 } { $position < [llength $flops] } { incr position } {
      set a [eco_centre [lindex $flops [expr { $position - 1 }]]]
      set b [eco_centre [lindex $flops $position]]
      set reach [expr { [eco_distance $a $here] + [eco_distance $here $b] }]
      if { $best == "" || $reach < $best_reach } {
        set best [list $chain $position]
        set best_reach $reach
        set best_cost [expr { $reach - [eco_distance $a $b] }]
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 993 "engine eco: no chain of clock $domain for new flop [$inst getName]"
  }
  lassign $best chain position
  set flops [dict get $chain_flops $chain]
  set previous [lindex $flops [expr { $position - 1 }]]
  set next [lindex $flops $position]
  set next_si [$next findITerm SI]
  set link_net [$next_si getNet]
  eco_move_pin $si $link_net
  set out [$inst findITerm QN]
  set out_net [$out getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "[$inst getName]_QN"]
    $out connect $out_net
  }
  eco_move_pin $next_si $out_net
  dict set chain_flops $chain [linsert $flops $position $inst]
  incr spliced
  puts "engine eco: [$inst getName] spliced into chain $chain between [$previous getName] and [$next getName]\
    ([format %.1f [expr { $best_reach / double($::dbu) }]] um to both, [format %.1f [expr { $best_cost / double($::dbu) }]] um\
    more)"
}

# Check every chain from its port back to its entry
set chained 0
for { set chain 0 } { $chain < $start_chains } { incr chain } {
  lassign [eco_trace_chain $chain] entry flops links
  incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [eco_is_scan_flop $inst] } {
    incr scan_flops
  }
}
if { $chained != $scan_flops } {
  utl::error FLW 994 "engine eco: the chains hold $chained of $scan_flops scan flops"
}
puts "engine eco: $start_chains chains hold all $scan_flops scan flops"

# Route the changed nets, globally and in detail, and extract them
log_cmd global_route -end_incremental
lassign [eco_detailed_route 1] violations route_seconds
eco_extract
puts "engine eco: before repair, setup at SS [format %.1f [worst_slack -max -corner slow]] ps,\
  hold at FF [format %.1f [worst_slack -min -corner fast]] ps"

# Match the clock of each new gate to its kin's
# Where the new tree is slower, the gate moves up the kin's branch.
set gate_taps 0
foreach inst $new_gates {
  if { ![dict exists $gate_kin [$inst getName]] } {
    continue
  }
  set kin [$block findInst [dict get $gate_kin [$inst getName]]]
  set kin_arrival [eco_mean_arrival [eco_gate_sinks $kin]]
  set new_arrival [eco_mean_arrival [eco_gate_sinks $inst]]
  if { $kin_arrival == "" || $new_arrival == "" } {
    continue
  }
  set late [expr { $new_arrival - $kin_arrival }]
  set clock_pin [$inst findITerm CLK]
  set tap [eco_pin_arrival $clock_pin]
  set best [$clock_pin getNet]
  set best_error [expr { abs($late) }]
  set net [$clock_pin getNet]
  for { set level 0 } { $level < 8 } { incr level } {
    set driver [eco_net_driver $net]
    if { $driver == "NULL" || ![regexp {^(BUF|HB|CKBUF)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [eco_net_driver $net]
    if { $upper == "NULL" } {
      break
    }
    set error [expr { abs($late - ($tap - [eco_pin_arrival $upper])) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  puts "engine eco: new gate [$inst getName] sinks arrive [format %.1f $late] ps after its kin's"
  if { $best != [$clock_pin getNet] } {
    eco_move_pin $clock_pin $best
    incr gate_taps
    incr clock_moves
    puts "engine eco: new gate [$inst getName] moved up to [$best getName], [format %.1f $best_error] ps off"
  }
}

# Repair limits, setup and hold on the changed nets alone, in rounds
# Each round holds every other cell and net, and routes and extracts again.
set resize_start [expr { ![info exists ::env(ECO_RESIZE_START)] || $::env(ECO_RESIZE_START) != 0 }]
set repair_rounds [expr { [info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 2 }]
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) != "" } {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
set hold_margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0 }]
set repair_rounds_run 0
for { set round 1 } { $round <= $repair_rounds } { incr round } {
  set touched_nets [eco_changed_nets]
  lassign [eco_endpoint_slack $touched_nets] count setup hold
  puts "engine eco: round $round, $count ends on changed nets, worst setup [eco_ps $setup] ps,\
    worst hold [eco_ps $hold] ps"
  if { $round > 1 && ($setup == "" || $setup >= 0) && ($hold == "" || $hold >= min($start_hold, $hold_margin)) } {
    break
  }
  # Hold the start cells, but for the drivers of changed nets if allowed
  set fence_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && ![$inst isDoNotTouch] } {
      set keep 1
      if { $resize_start } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && [dict exists $touched_nets [$net getName]] && [$iterm isOutputSignal] } {
            set keep 0
          }
        }
      }
      if { $keep } {
        lappend fence_insts $inst
      }
    }
  }
  # Hold the nets that the ECO did not touch
  set fence_nets {}
  foreach net [$block getNets] {
    if { ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial] } {
      lappend fence_nets $net
    }
  }
  foreach inst $fence_insts {
    $inst setDoNotTouch 1
  }
  foreach net $fence_nets {
    $net setDoNotTouch 1
  }
  incr repair_rounds_run
  puts "engine eco: round $round repairs [dict size $touched_nets] nets; [llength $fence_insts] cells\
    and [llength $fence_nets] nets held"

  # Repair, place the new cells and route them globally
  log_cmd global_route -start_incremental
  log_cmd repair_design
  repair_timing_helper -setup
  repair_timing_helper -hold
  log_cmd detailed_placement
  check_placement
  log_cmd global_route -end_incremental

  # Release the held cells and nets that remain
  foreach inst $fence_insts {
    if { ![catch { $inst getName }] } {
      $inst setDoNotTouch 0
    }
  }
  foreach net $fence_nets {
    if { ![catch { $net getName }] } {
      $net setDoNotTouch 0
    }
  }

  # Route the repair in detail and time it on extracted wires
  lassign [eco_detailed_route [expr { $round + 1 }]] violations seconds
  incr route_seconds $seconds
  eco_extract
}

# Check the whole routed layout as the router does
set drc_markers [eco_check_drc]
puts "engine eco: check_drc finds $drc_markers violations"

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
# Pair the registers that only took another name, by base name or by master
# and place
set added_bases [dict create]
set added_places [dict create]
foreach name $added {
  dict set added_bases [eco_base_name $name] $name
  set end [dict get $end_cells $name]
  dict set added_places [lrange $end 0 3] $name
}
set renamed {}
set renamed_moved 0
foreach name $removed {
  set base [eco_base_name $name]
  set start [dict get $start_cells $name]
  if { $base != $name && [dict exists $added_bases $base] } {
    set new_name [dict get $added_bases $base]
  } elseif { [regexp {^SDF} [lindex $start 0]] && [dict exists $added_places [lrange $start 0 3]] } {
    set new_name [dict get $added_places [lrange $start 0 3]]
  } else {
    continue
  }
  lappend renamed [list $name $new_name]
  if { [lrange $start 1 3] != [lrange [dict get $end_cells $new_name] 1 3] } {
    incr renamed_moved
  }
}
# Count the rerouted, new and gone nets
set end_wires [eco_wire_record]
set rerouted 0
set new_nets 0
dict for {name wire} $end_wires {
  if { ![dict exists $start_wires $name] } {
    incr new_nets
  } elseif { [dict get $start_wires $name] != $wire } {
    incr rerouted
  }
}
set gone_nets 0
dict for {name wire} $start_wires {
  if { ![dict exists $end_wires $name] } {
    incr gone_nets
  }
}

# Time the result on extracted wires
eco_extract
set setup_ss [worst_slack -max -corner slow]
set hold_ff [worst_slack -min -corner fast]
set hold_ss [worst_slack -min -corner slow]
set setup_ff [worst_slack -max -corner fast]

# Time the ECO's own endpoints, and the sinks of new gates against their kin's
lassign [eco_endpoint_slack [eco_changed_nets]] eco_endpoints eco_setup eco_hold
set gate_offsets {}
foreach inst $new_gates {
  if { [dict exists $gate_kin [$inst getName]] } {
    set kin [$block findInst [dict get $gate_kin [$inst getName]]]
    set offset [expr { [eco_mean_arrival [eco_gate_sinks $inst]] - [eco_mean_arrival [eco_gate_sinks $kin]] }]
    lappend gate_offsets [format %.1f $offset]
    puts "engine eco: sinks of new gate [$inst getName] arrive [format %.1f $offset] ps after those of [$kin getName]"
  }
}
puts "engine eco: $eco_endpoints endpoints on changed nets, worst setup [eco_ps $eco_setup] ps,\
  worst hold [eco_ps $eco_hold] ps, over both corners"

# Write the results
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Write the report of the changes
set report [open $::env(ECO_REPORT) w]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  lassign [eco_split $names] logic fillers
  puts $report "cells_$label [llength $names]"
  puts $report "cells_${label}_logic [llength $logic]"
  puts $report "cells_${label}_fillers $fillers"
}
puts $report "cells_renamed [llength $renamed]"
puts $report "cells_renamed_moved $renamed_moved"
puts $report "nets_rerouted $rerouted"
puts $report "nets_new $new_nets"
puts $report "nets_gone $gone_nets"
puts $report "new_flops [llength $new_flops]"
puts $report "new_clock_gates [llength $new_gates]"
puts $report "new_clock_tree_buffers [llength $gate_tree_cells]"
puts $report "new_clock_gates_moved_up $gate_taps"
puts $report "new_clock_gate_offsets_ps [join $gate_offsets ,]"
puts $report "clock_pins_moved $clock_moves"
puts $report "scan_enable_pins_moved $enable_moves"
puts $report "flops_spliced $spliced"
puts $report "flops_keeping_links $kept_links"
puts $report "scan_chains $start_chains"
puts $report "scan_flops $scan_flops"
puts $report "start_setup_ss_ps [format %.1f $start_setup]"
puts $report "start_hold_ff_ps [format %.1f $start_hold]"
puts $report "setup_ss_ps [format %.1f $setup_ss]"
puts $report "hold_ff_ps [format %.1f $hold_ff]"
puts $report "hold_ss_ps [format %.1f $hold_ss]"
puts $report "setup_ff_ps [format %.1f $setup_ff]"
puts $report "eco_endpoints $eco_endpoints"
puts $report "eco_endpoints_setup_ps [eco_ps $eco_setup]"
puts $report "eco_endpoints_hold_ps [eco_ps $eco_hold]"
puts $report "repair_rounds $repair_rounds_run"
puts $report "route_violations $violations"
puts $report "drc_markers $drc_markers"
puts $report "netlist_seconds $netlist_seconds"
puts $report "route_seconds $route_seconds"
puts $report "seconds [expr { [clock seconds] - $eco_began }]"
close $report

# List the start cells that the ECO changed
set changes [open $::env(ECO_CHANGES) w]
foreach {label names} [list removed $removed resized $resized moved $moved added $added] {
  foreach name [lsort $names] {
    puts $changes "$label\t$name"
  }
}
foreach pair $renamed {
  puts $changes "renamed\t[lindex $pair 0]\t[lindex $pair 1]"
}
close $changes

# Draft the sign-off's [frozen] table of the changed cells and the new tree
# Names are written as sign-off prints them; fillers are not judged.
if { [info exists ::env(ECO_FROZEN)] && $::env(ECO_FROZEN) != "" } {
  set except {}
  foreach names [list $removed $resized $moved] {
    lassign [eco_split $names] logic fillers
    foreach name $logic {
      lappend except [string map {\\ {}} $name]
    }
  }
  foreach inst [concat $new_flops $new_gates] {
    lappend except [string map {\\ {}} [$inst getName]]
  }
  foreach name $gate_tree_cells {
    lappend except [string map {\\ {}} $name]
  }
  set frozen [open $::env(ECO_FROZEN) w]
  puts $frozen "# Generated by flow/scripts/engine_eco.tcl (make engine-eco), do not edit"
  puts $frozen "\[frozen\]"
  puts $frozen "start = \"$::env(ECO_FROZEN_START)\""
  puts $frozen "keep = \[\"placement\", \"clock_tree\", \"pins\", \"pin_order\", \"outline\", \"ports\"\]"
  puts $frozen "except = \["
  foreach name [lsort -unique $except] {
    puts $frozen "  \"$name\","
  }
  puts $frozen "\]"
  set gone [expr { [llength [lindex [eco_split $removed] 0]] - [llength $renamed] }]
  puts $frozen "reason = \"the functional ECO removes $gone cells of the changed logic,\
resizes [llength [lindex [eco_split $resized] 0]] and moves [llength [lindex [eco_split $moved] 0]];\
[llength $renamed] start registers hand their cell to a register of the new netlist under its name\
($renamed_moved of them moved);\
its [llength $new_flops] new or renamed flops are new sinks of the clock tree,\
[llength $new_gates] new clock gates with [llength $gate_tree_cells] buffers new cells of it\""
  close $frozen
}

puts "engine eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved]; nets rerouted $rerouted, new $new_nets"
puts "engine eco: worst setup at SS [format %.1f $setup_ss] ps, worst hold at FF [format %.1f $hold_ff] ps,\
  route violations $violations, check_drc $drc_markers"
puts "engine eco: report in $::env(ECO_REPORT), start cells changed in $::env(ECO_CHANGES)"
