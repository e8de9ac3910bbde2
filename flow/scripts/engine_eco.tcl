# Engine functional ECO on the routed database
#
# Reads the start layout (ECO_START_ODB, a copy of the release's final
# engine, with its constraints ECO_START_SDC) and has it take on the scan
# netlist ECO_TARGET (engine_eco_target.tcl), keeping every cell that still
# serves where it stands. Cells of the changed logic go, new ones are placed
# in the free sites nearest their drivers and loads, new flops join the clock
# tree at a leaf of their gate and the scan chains at the link nearest them,
# a new clock gate hangs where its kin among the start's gates does and gets
# a tree of its own, limits, setup and hold are repaired on the changed nets
# only, in rounds, and the changed nets are routed again incrementally after
# each. Only new cells and the start cells that the netlist step rewrote are
# placed; the fillers are laid again at the end. Writes 5_route.odb and
# 5_route.sdc into RESULTS_DIR, for the flow's final stage, a report of the
# changes in ECO_REPORT, the start cells that the ECO removed, resized or
# moved in ECO_CHANGES, and a draft of sign-off's [frozen] table in
# ECO_FROZEN.
#
# The netlist step and the extraction for the timer are the layout tool's
# own: ECO_HOOKS names the file with eco_take_netlist and eco_extract
# (tools/eco_hooks.tcl). Everything else is OpenROAD.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]
set eco_began [clock seconds]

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

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Record the start: cells, placement, pins and wiring
proc eco_cell_record { } {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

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
# The fillers are put back at the end: the filler placer fills a gap the same
# way each time, so that only the fillers of the gaps that new cells take
# change. FIRM keeps every start cell where it stands through each
# legalization, so that only new cells move.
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

# Nets whose wires the ECO's own edits make stale
set eco_stale_nets [dict create]
proc eco_touch_net { net } {
  if { $net != "NULL" } {
    dict set ::eco_stale_nets [$net getName] 1
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

proc eco_move_pin { iterm net } {
  eco_touch_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch_net $net
}

# Clock: the clock gate or port behind a clock net, through buffers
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

# Leaf nets below a clock root net: nets of the tree that reach a start
# sink (not a tree buffer or clock gate), or that drive sinks and no buffer.
# New sinks alone do not make a net with buffers a leaf, so that a new flop
# hung on a branch or a gate's root net is not taken for one on a leaf. Each
# comes with the centre of its driver.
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

# A new clock gate takes its clock where its nearest kin among the start's
# gates takes it (the gate whose name shares the longest start with its own,
# such as another entry of the same array), so that it sits at the same
# depth of the tree. Its own tree is built once its flops are placed.
proc eco_common_prefix { a b } {
  set length [expr { min([string length $a], [string length $b]) }]
  for { set i 0 } { $i < $length } { incr i } {
    if { [string index $a $i] != [string index $b $i] } {
      break
    }
  }
  return $i
}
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

# Scan enable: a new flop's enable must share a net with start flops, a leaf
# of the scan enable tree, and not hang on a branch or the port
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
# Each net behind a new gate gets a tree of the engine's clock buffers, as
# its kin have (a root buffer and leaves of about ECO_CTS_CLUSTER flops);
# the start's trees stay as they are. The new buffers are placed anew.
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

# Splice the new flops into the chains
# Each new flop goes into the link of its clock's chains whose two ends lie
# nearest it, by the sum of both distances: between two flops, never ahead of
# the first or behind the last, so that no chain starts or ends anew. The
# sum, not the detour, decides, because a serpentine chain has long links
# between its bands, inside whose box a flop lengthens the chain by nothing
# but would drive a long wire to the next flop.
proc eco_flop_domain { inst } {
  lassign [eco_clock_source [[$inst findITerm CLK] getNet]] kind source root
  while { $kind == "gate" } {
    set gate [[ord::get_db_block] findInst $source]
    lassign [eco_clock_source [[$gate findITerm CLK] getNet]] kind source root
  }
  return $source
}

set chain_flops [dict create]
set chain_domain [dict create]
for { set chain 0 } { $chain < $start_chains } { incr chain } {
  lassign [eco_trace_chain $chain] entry flops links
  dict set chain_flops $chain $flops
  if { [llength $flops] > 0 } {
    dict set chain_domain $chain [eco_flop_domain [lindex $flops 0]]
  }
}
# A flop that synthesis only renamed (another enable gives another suffix)
# keeps its link, which the target netlist gave it.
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

# Route the changed nets, globally and in detail
# Estimates from global routes read the start layout's setup some 45 ps worse
# than extraction does, so the repair below works on extracted wires: the
# changed nets are routed once before it and once more after it.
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

log_cmd global_route -end_incremental
lassign [eco_detailed_route 1] violations route_seconds
eco_extract
puts "engine eco: before repair, setup at SS [format %.1f [worst_slack -max -corner slow]] ps,\
  hold at FF [format %.1f [worst_slack -min -corner fast]] ps"

# Match the clock of each new gate to its kin's
# The sinks of a new gate must arrive with those of its kin, or the port
# registers among them leave the bound of sign-off's port skew. Where the
# new tree is slower than the kin's, the gate moves up the kin's branch, to
# the net whose driver's arrival best makes up the difference. Arrivals are
# compared within this session, so their common part (edge, source) drops.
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

proc eco_pin_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max]
}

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

# Repair setup and hold on the changed nets only
# Every start cell, and every net that the ECO did not touch, is marked
# dont_touch for the repair, so that it sizes only new cells and buffers only
# the changed nets. Start cells that drive a changed net may be resized too
# where ECO_RESIZE_START is 1 (the default): the new logic loads them; the
# resizer may then move them where the new size needs room. A round repairs
# limits, setup and hold, places the new cells and routes the changed nets
# again; further rounds, up to ECO_REPAIR_ROUNDS, follow while the ends on
# changed nets miss setup, or hold by more than the start does. Setup repair
# aims ECO_SETUP_MARGIN above 0 on the changed nets, because the session reads
# setup some 5 ps worse than sign-off, and hold repair the flow's margin.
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

# Worst slack of the data inputs of registers, clock gates and blocks on the
# changed nets: returns {endpoints setup hold}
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

proc eco_ps { value } {
  return [expr { $value == "" ? "none" : [format %.1f $value] }]
}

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

  log_cmd global_route -start_incremental
  log_cmd repair_design
  repair_timing_helper -setup
  repair_timing_helper -hold
  log_cmd detailed_placement
  check_placement
  log_cmd global_route -end_incremental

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
proc eco_check_drc { } {
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  log_cmd drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if { $category == "NULL" } {
    return 0
  }
  return [$category getMarkerCount]
}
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
# Registers that only took another name: those whose base name stays (a new
# enable gives another suffix), and those that the netlist step paired with
# a new register of another name, which keep their master and place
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

# Time the result on extracted wires
eco_extract
set setup_ss [worst_slack -max -corner slow]
set hold_ff [worst_slack -min -corner fast]
set hold_ss [worst_slack -min -corner slow]
set setup_ff [worst_slack -max -corner fast]

# The ECO's own endpoints, and how the sinks of new gates arrive against
# their kin's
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

# Draft the sign-off's [frozen] table: the start cells that the ECO removed,
# resized or moved, the new flops, which are new sinks of the clock tree, and
# new clock gates with their buffers, which are new cells of it.
# Names are written as sign-off prints them, without the escapes of the
# database. Fillers are not judged by placement.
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
