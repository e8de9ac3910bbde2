# Engine physical ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]
source [file join [file dirname [info script]] engine_eco_procs.tcl]
source $::env(ECO_HOOKS)
set eco_began [clock seconds]

# Read the start layout
# The budgets are taken again from the project's SDC with the tree built, as
# after the release's clock tree, so that the ports count from the mean
# arrival of this layout.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(BUDGET_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set hold_margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0 }]

proc master { name } {
  set cell [[ord::get_db] findMaster $name]
  if { $cell == "NULL" } {
    utl::error FLW 960 "engine physical eco: no cell $name"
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

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_loads { net } {
  return [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_late_arrival { iterms } {
  set values [lmap iterm $iterms { late_arrival $iterm }]
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Mean arrival of the rising clock at pins in one corner, midway between
# early and late as the port budgets count it
proc mean_arrival { iterms corner } {
  set sum 0.0
  foreach iterm $iterms {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [pin_name $iterm]]]
    if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      utl::error FLW 968 "engine physical eco: no rising clock arrival at [pin_name $iterm]"
    }
    set sum [expr { $sum + ($early + $late) / 2.0 }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Largest offset of pins' mean arrival from a target in any corner
proc corner_offset { iterms targets } {
  set worst 0.0
  foreach {corner target} $targets {
    set offset [expr { [mean_arrival $iterms $corner] - $target }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  return $worst
}

proc corner_targets { iterms } {
  return [list slow [mean_arrival $iterms slow] fast [mean_arrival $iterms fast]]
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
      set out [$inst findITerm Y]
      set net [$out getNet]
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

# Take a buffer out, its loads onto its input net
proc splice_out { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  eco_touch_net $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Record the start
set start_cells [eco_cell_record]
set start_wires [eco_wire_record]
set start_pins [eco_pin_record]
set start_chains [eco_scan_chain_count]
set eco_stale_nets [dict create]
eco_extract
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
puts "engine physical eco: start setup at SS [format %.1f $start_setup] ps, hold at FF [format %.1f $start_hold] ps"

# Read which cells the functional ECO added
set added_before [dict create]
set channel [open $::env(ECO_START_CHANGES) r]
foreach line [split [read $channel] "\n"] {
  lassign [split $line "\t"] kind name
  if { $kind == "added" } {
    dict set added_before $name 1
  }
}
close $channel
puts "engine physical eco: [dict size $added_before] cells came with the functional ECO"

# Take the fillers out and fix the start cells
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
  }
}
log_cmd global_route -start_incremental

# Clock balance of the functional ECO's gates
# Each new gate was hung high on its kin's branch to make up for a tree one
# level deeper than the kin's, and the long wires up there made the whole
# branch late. The gate goes back beside its kin, on the kin's clock net,
# with a root and leaves like the kin's.
proc gate_tree { gate } {
  set buffers {}
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc centre_of { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [eco_centre [$iterm getInst]] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# Split sinks into leaves of about ECO_LEAF_SINKS, in two rows of columns
proc leaf_groups { sinks } {
  set count [expr { max(1, round([llength $sinks] / double($::env(ECO_LEAF_SINKS)))) }]
  set rows [expr { $count >= 4 ? 2 : 1 }]
  set keyed [lmap iterm $sinks { list {*}[eco_centre [$iterm getInst]] $iterm }]
  set keyed [lsort -integer -index 1 $keyed]
  set groups {}
  set first 0
  for { set row 0 } { $row < $rows } { incr row } {
    set last [expr { ([llength $keyed] * ($row + 1)) / $rows - 1 }]
    set band [lsort -integer -index 0 [lrange $keyed $first $last]]
    set first [expr { $last + 1 }]
    set columns [expr { ($count * ($row + 1)) / $rows - ($count * $row) / $rows }]
    set start 0
    for { set column 0 } { $column < $columns } { incr column } {
      set end [expr { ([llength $band] * ($column + 1)) / $columns - 1 }]
      lappend groups [lmap entry [lrange $band $start $end] { lindex $entry 2 }]
      set start [expr { $end + 1 }]
    }
  }
  return $groups
}

set start_gates {}
set new_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [dict exists $added_before [$inst getName]] } {
      lappend new_gates $inst
    } else {
      lappend start_gates $inst
    }
  }
}

set gate_kin [dict create]
set tree_removed {}
set tree_added {}
set resunk {}
foreach gate $new_gates {
  set kin ""
  set kin_length 0
  foreach other $start_gates {
    set length [eco_common_prefix [$gate getName] [$other getName]]
    if { $length > $kin_length } {
      set kin $other
      set kin_length $length
    }
  }
  if { $kin == "" } {
    utl::error FLW 961 "engine physical eco: no start gate is kin to [$gate getName]"
  }
  dict set gate_kin [$gate getName] [$kin getName]
  lassign [gate_tree $gate] buffers sinks
  lassign [gate_tree $kin] kin_buffers kin_sinks
  set before [expr { [mean_late_arrival $sinks] - [mean_late_arrival $kin_sinks] }]
  puts "engine physical eco: [$gate getName] on [[[$gate findITerm CLK] getNet] getName], [llength $buffers] tree\
    buffers, sinks [format %.1f $before] ps after those of [$kin getName]"

  # Take the gate's own tree out
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm $sinks {
    lappend resunk [$iterm getInst]
    $iterm disconnect
  }
  foreach inst $buffers {
    lappend tree_removed [$inst getName]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
  eco_touch_net $gated

  # Place a root buffer amid the sinks, and the gate beside it
  # Free sites are few in the loader, and a gate and root placed apart cost a
  # long, slow wire on the gated clock.
  eco_move_pin [$gate findITerm CLK] [[$kin findITerm CLK] getNet]
  lassign [centre_of $sinks] x y
  set index [lsearch -exact $new_gates $gate]
  set root [new_inst $::env(ECO_ROOT_BUFFER) "balance_root_$index" $x $y]
  $gate setPlacementStatus FIRM
  log_cmd detailed_placement
  $root setPlacementStatus FIRM
  $gate setPlacementStatus PLACED
  $gate setLocation {*}[$root getLocation]
  log_cmd detailed_placement
  $gate setPlacementStatus FIRM
  puts "engine physical eco: [$gate getName] at [$gate getLocation], root at [$root getLocation]"
  lappend tree_added [$root getName]
  [$root findITerm A] connect $gated
  set root_net [new_net "balance_root_${index}_clk"]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  set leaf 0
  foreach group [leaf_groups $sinks] {
    lassign [centre_of $group] lx ly
    set buffer [new_inst $::env(ECO_LEAF_BUFFER) "balance_leaf_${index}_$leaf" $lx $ly]
    lappend tree_added [$buffer getName]
    [$buffer findITerm A] connect $root_net
    set leaf_net [new_net "balance_leaf_${index}_${leaf}_clk"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $group {
      $iterm connect $leaf_net
    }
    incr leaf
  }
  puts "engine physical eco: [$gate getName] rebuilt with a root and $leaf leaves"
}

# Clock the rebuilt gates from a tap buffer of their own
# Their trees are slower than the kin's, because their flops lie farther
# apart, so they take the clock higher up the start's tree. A buffer of their
# own there keeps their load off the kin's branch, which the functional ECO's
# taps had made late, and it stands beside the tap net's driver, so that the
# tap net gains almost no wire and the rest of its branch keeps its arrival.
set tap_net [$block findNet $::env(ECO_TAP_NET)]
if { $tap_net == "NULL" } {
  utl::error FLW 966 "engine physical eco: no clock net $::env(ECO_TAP_NET) to tap"
}
lassign [[[eco_net_driver $tap_net] getInst] getLocation] x y
set tap [new_inst [lindex $::env(ECO_TAP_SIZES) 0] balance_tap $x $y]
lappend tree_added [$tap getName]
set tap_out [new_net balance_tap_clk]
$tap_out setSigType CLOCK
[$tap findITerm A] connect $tap_net
[$tap findITerm Y] connect $tap_out
foreach gate $new_gates {
  eco_move_pin [$gate findITerm CLK] $tap_out
}
puts "engine physical eco: [llength $new_gates] rebuilt gates clocked from $::env(ECO_TAP_NET) through [$tap getName]"

# Route the loader's late start trees again
# The functional ECO's reroutes left detours on these root nets, which made
# their entries late against the mean.
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 967 "engine physical eco: no net $name to route again"
  }
  eco_touch_net $net
}

# DMA input delays
# The release padded each DMA input pin with a chain of small buffers, since
# the delay cells are barred from repair, and the functional ECO padded some
# branches again. Both go, and each pin gets the delay cells it needs, which
# every load of the bit shares, once the wires are routed.
set dma_ports {}
foreach bterm [$block getBTerms] {
  if { [string match dma_* [$bterm getName]] && [$bterm getIoType] == "INPUT" } {
    lappend dma_ports $bterm
  }
}
set dma_removed {}
set dma_padded [dict create]
set dma_fanout_nets [dict create]
foreach bterm $dma_ports {
  set net [$bterm getNet]
  set before [llength $dma_removed]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if { ![is_buffer $inst] } {
        continue
      }
      if { [string match hold* [$inst getName]] } {
        set input [[$inst findITerm A] getNet]
        lappend dma_removed [$inst getName]
        splice_out $inst
        lappend queue $input
      } else {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $dma_removed] > $before } {
    dict set dma_padded [$bterm getName] 1
  }
}
# Record the bits' fanout nets, which later repair must leave alone
foreach bterm $dma_ports {
  set queue [list [$bterm getNet]]
  set first 1
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { !$first } {
      dict set dma_fanout_nets [$current getName] 1
    }
    set first 0
    foreach iterm [net_loads $current] {
      if { [is_buffer [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
puts "engine physical eco: [llength $dma_removed] hold buffers taken off [llength $dma_ports] DMA inputs"

# Scan chains
# The functional ECO spliced its flops into the nearest links. They come out
# again, which gives back the release's chains, and each gated net among them
# goes into the chains with room as whole runs, placed between the runs whose
# mean row band brackets theirs, as the release stitched them.
proc clock_key { inst } {
  lassign [eco_clock_source [[$inst findITerm CLK] getNet]] kind source root
  return $source
}

proc band_of { inst } {
  return [expr { [lindex [eco_centre $inst] 1] / round(4.32 * $::dbu) }]
}

set chains [dict create]
set chain_entries [dict create]
for { set chain 0 } { $chain < $start_chains } { incr chain } {
  lassign [eco_trace_chain $chain] entry flops links
  dict set chains $chain $flops
  dict set chain_entries $chain $entry
}
# Take the ECO's flops out of their links
set taken {}
dict for {chain flops} $chains {
  set kept {}
  set open_link ""
  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [dict exists $added_before [$inst getName]] } {
      if { $open_link == "" } {
        set open_link [$si getNet]
      }
      eco_touch_net [$si getNet]
      $si disconnect
      lappend taken $inst
      continue
    }
    if { $open_link != "" } {
      eco_move_pin $si $open_link
      set open_link ""
    }
    lappend kept $inst
  }
  if { $open_link != "" } {
    utl::error FLW 962 "engine physical eco: chain $chain ends on a flop of the functional ECO"
  }
  dict set chains $chain $kept
}
set link_buffers_removed [remove_dead_buffers]
puts "engine physical eco: [llength $taken] flops taken out of their links, [llength $link_buffers_removed]\
  link buffers left with no load removed"

set core_chains {}
set start_lengths [dict create]
set tile_lengths [dict create]
dict for {chain entry} $chain_entries {
  if { [lindex $entry 0] != "tile" } {
    continue
  }
  lappend core_chains $chain
  regexp {\[([0-9]+)\]} [lindex $entry 2] -> tile_chain
  set tile_length [lindex $::env(ECO_TILE_CHAIN_FLOPS) $tile_chain]
  dict set tile_lengths $chain $tile_length
  dict set start_lengths $chain [expr { $tile_length + [llength [dict get $chains $chain]] }]
}

# Group them by gated net
set groups [dict create]
foreach inst $taken {
  dict lappend groups [clock_key $inst] $inst
}

# Hand out runs to the chains with room, nearest first
set total 0
dict for {chain length} $start_lengths {
  incr total $length
}
incr total [llength $taken]
set mean [expr { double($total) / [llength $core_chains] }]
set bound [expr { int(floor($mean * (1.0 + $::env(ECO_CHAIN_SPREAD) / 100.0))) - $::env(ECO_CHAIN_RESERVE) }]
puts "engine physical eco: [llength $core_chains] core chains of mean [format %.1f $mean] flops, filled to $bound at most"
set lengths $start_lengths
set chain_centres [dict create]
foreach chain $core_chains {
  set sum_x 0
  set sum_y 0
  set flops [dict get $chains $chain]
  foreach inst $flops {
    lassign [eco_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set chain_centres $chain [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
}
set pieces {}
foreach key [lsort [dict keys $groups]] {
  set remaining [dict get $groups $key]
  while { [llength $remaining] > 0 } {
    set centre [centre_of [lmap inst $remaining { $inst findITerm CLK }]]
    set best ""
    foreach chain $core_chains {
      if { [dict get $lengths $chain] >= $bound } {
        continue
      }
      set distance [eco_distance $centre [dict get $chain_centres $chain]]
      if { $best == "" || $distance < $best_distance } {
        set best $chain
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 963 "engine physical eco: no chain has room for the flops of $key"
    }
    set room [expr { $bound - [dict get $lengths $best] }]
    set chain_centre [dict get $chain_centres $best]
    set keyed [lmap inst $remaining { list [eco_distance [eco_centre $inst] $chain_centre] $inst }]
    set keyed [lsort -integer -index 0 $keyed]
    set piece [lmap entry [lrange $keyed 0 [expr { $room - 1 }]] { lindex $entry 1 }]
    set remaining [lmap entry [lrange $keyed $room end] { lindex $entry 1 }]
    dict incr lengths $best [llength $piece]
    lappend pieces [list $best $key $piece]
  }
}

# Stitch each run between the runs whose bands bracket it
proc runs_of { flops } {
  set runs {}
  set run {}
  set key ""
  foreach inst $flops {
    set this [clock_key $inst]
    if { $run != {} && $this != $key } {
      lappend runs $run
      set run {}
    }
    set key $this
    lappend run $inst
  }
  if { $run != {} } {
    lappend runs $run
  }
  return $runs
}

proc mean_band { flops } {
  return [expr { double([tcl::mathop::+ {*}[lmap inst $flops { band_of $inst }]]) / [llength $flops] }]
}

# Order a run by bands, alternating direction from band to band
proc serpentine { flops downward } {
  set keyed {}
  foreach inst $flops {
    lassign [eco_centre $inst] x y
    set band [band_of $inst]
    if { $band % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $band $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr { $downward ? "-decreasing" : "-increasing" }] $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

set inserted_links 0
foreach piece $pieces {
  lassign $piece chain key flops
  set order [dict get $chains $chain]
  set runs [runs_of $order]
  set downward [expr { [mean_band [lindex $runs 0]] > [mean_band [lindex $runs end]] }]
  set rank [mean_band $flops]
  set flops [serpentine $flops $downward]
  set after 0
  for { set index 0 } { $index < [llength $runs] - 1 } { incr index } {
    set here [mean_band [lindex $runs $index]]
    if { ($downward && $here >= $rank) || (!$downward && $here <= $rank) } {
      set after $index
    }
  }
  set previous [lindex [lindex $runs $after] end]
  set next [lindex [lindex $runs [expr { $after + 1 }]] 0]
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  foreach inst $flops {
    eco_move_pin [$inst findITerm SI] $link
    set out [$inst findITerm QN]
    set link [$out getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "[$inst getName]_QN"]
      $out connect $link
    }
  }
  eco_move_pin $next_si $link
  incr inserted_links [expr { [llength $flops] + 1 }]
  set position [expr { [lsearch -exact $order $next] }]
  dict set chains $chain [linsert $order $position {*}$flops]
  puts "engine physical eco: [llength $flops] flops of $key into chain $chain after [$previous getName]"
}

# Check every chain from its port back to its entry
set chained 0
set chain_lengths {}
for { set chain 0 } { $chain < $start_chains } { incr chain } {
  lassign [eco_trace_chain $chain] entry flops links
  incr chained [llength $flops]
  if { $chain in $core_chains } {
    lappend chain_lengths [expr { [dict get $tile_lengths $chain] + [llength $flops] }]
  } else {
    lappend chain_lengths [llength $flops]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [eco_is_scan_flop $inst] } {
    incr scan_flops
  }
}
if { $chained != $scan_flops } {
  utl::error FLW 964 "engine physical eco: the chains hold $chained of $scan_flops scan flops"
}
puts "engine physical eco: chains of [join $chain_lengths {, }] flops"

# Place the new and moved cells
log_cmd detailed_placement
check_placement

# Hold the rebuilt trees where they stand
# Later placements would otherwise move their buffers to make room for
# repair cells, and shift their sinks away from the kin's.
foreach name [concat $tree_added [lmap gate $new_gates { $gate getName }]] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Route the changed nets
log_cmd global_route -end_incremental
lassign [eco_detailed_route 1] violations route_seconds
eco_extract
puts "engine physical eco: after the edits, setup at SS [format %.1f [worst_slack -max -corner slow]] ps,\
  hold at FF [format %.1f [worst_slack -min -corner fast]] ps"

# Size the tap, and each rebuilt tree's root and leaves, to the kin's arrival
# Sizes are tried in place on the routed wires. Each buffer was placed at the
# widest of its sizes, so that every size fits where it stands and no buffer
# moves.
proc gate_offset { gate } {
  set kin [[ord::get_db_block] findInst [dict get $::gate_kin [$gate getName]]]
  lassign [gate_tree $gate] buffers sinks
  lassign [gate_tree $kin] kin_buffers kin_sinks
  return [corner_offset $sinks [corner_targets $kin_sinks]]
}

# Give a leaf the size whose sinks' mean lies nearest the targets
proc size_leaf { leaf targets } {
  set leaf_sinks [net_loads [[$leaf findITerm Y] getNet]]
  set best_leaf ""
  foreach size $::env(ECO_LEAF_SIZES) {
    $leaf swapMaster [master $size]
    set error [expr { abs([corner_offset $leaf_sinks $targets]) }]
    if { $best_leaf == "" || $error < $best_error } {
      set best_leaf $size
      set best_error $error
    }
  }
  $leaf swapMaster [master $best_leaf]
  return $best_leaf
}

proc size_trees { } {
  set sizes [dict create]
  foreach gate $::new_gates {
    set index [lsearch -exact $::new_gates $gate]
    set root [[ord::get_db_block] findInst "balance_root_$index"]
    set leaves [lmap iterm [net_loads [[$root findITerm Y] getNet]] { $iterm getInst }]
    set best ""
    foreach root_size $::env(ECO_ROOT_SIZES) {
      $root swapMaster [master $root_size]
      foreach leaf_size $::env(ECO_LEAF_SIZES) {
        foreach leaf $leaves {
          $leaf swapMaster [master $leaf_size]
        }
        set offset [gate_offset $gate]
        if { $best == "" || abs($offset) < abs($best_offset) } {
          set best [list $root_size $leaf_size]
          set best_offset $offset
        }
      }
    }
    lassign $best root_size leaf_size
    $root swapMaster [master $root_size]
    foreach leaf $leaves {
      $leaf swapMaster [master $leaf_size]
    }

    # Size each leaf to the kin's mean, which narrows the spread of the sinks
    lassign [gate_tree [[ord::get_db_block] findInst [dict get $::gate_kin [$gate getName]]]] kin_buffers kin_sinks
    set targets [corner_targets $kin_sinks]
    foreach leaf $leaves {
      size_leaf $leaf $targets
      eco_touch_net [[$leaf findITerm Y] getNet]
    }
    set best_offset [gate_offset $gate]
    eco_touch_net [[$root findITerm A] getNet]
    eco_touch_net [[$root findITerm Y] getNet]
    dict set sizes [$root getName] "$root_size/$leaf_size"
    dict set sizes offset_$index $best_offset
  }
  return $sizes
}

set tap [$block findInst balance_tap]
set best ""
foreach size $::env(ECO_TAP_SIZES) {
  $tap swapMaster [master $size]
  set sizes [size_trees]
  set error 0.0
  foreach gate $new_gates {
    set error [expr { $error + abs([dict get $sizes offset_[lsearch -exact $new_gates $gate]]) }]
  }
  puts "engine physical eco: tap as $size, [join [lmap gate $new_gates { format %.1f [gate_offset $gate] }] {, }] ps after the kin's"
  if { $best == "" || $error < $best_error } {
    set best $size
    set best_error $error
  }
}
$tap swapMaster [master $best]
eco_touch_net [[$tap findITerm A] getNet]
eco_touch_net [[$tap findITerm Y] getNet]
set tree_sizes [size_trees]
foreach gate $new_gates {
  dict unset tree_sizes offset_[lsearch -exact $new_gates $gate]
}
dict set tree_sizes balance_tap $best
puts "engine physical eco: tap as $best, trees [join [dict values $tree_sizes] {, }]"
log_cmd detailed_placement
check_placement
foreach name $tree_added {
  [$block findInst $name] setPlacementStatus FIRM
}

# Take the port budgets again from the mean arrival of the edited tree
# The budgets were read against release 1.1's tree, whose mean has since
# moved, and the DMA delays sized to them fell 4 ps short at sign-off.
read_sdc $::env(BUDGET_SDC_FILE)

# Size the delay of each DMA input
# Delay cells are chained at the pin until the bit's worst hold end meets the
# DMA margin, each cell's delay read from the timer as it is added. The
# margin is above the flow's, because the engine's hold on these ports reads
# 5 ps lower at sign-off and a further 3 ps lower in flat timing, whose mean
# arrival counts the tiles' earlier registers.
proc delay_needed { bterm } {
  set worst ""
  foreach iterm [net_loads [$bterm getNet]] {
    set slack [get_property [get_pins [pin_name $iterm]] slack_min]
    if { [string is double -strict $slack] && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set dma_cells {}
foreach bterm $dma_ports {
  if { ![dict exists $dma_padded [$bterm getName]] } {
    continue
  }
  set slack [delay_needed $bterm]
  if { $slack == "" || $slack >= $::env(ECO_DMA_HOLD_MARGIN) } {
    continue
  }
  regsub -all {[^0-9a-z_]} [string map {[ _ ] {}} [$bterm getName]] {} stem
  set cells {}
  while { $slack < $::env(ECO_DMA_HOLD_MARGIN) && [llength $cells] < 4 } {
    set need [expr { $::env(ECO_DMA_HOLD_MARGIN) - $slack }]
    set size [lindex $::env(ECO_DELAY_STEPS) end-1]
    foreach {cell delay} $::env(ECO_DELAY_STEPS) {
      if { $delay >= $need } {
        set size $cell
        break
      }
    }
    set net [$bterm getNet]
    set loads [net_loads $net]
    lassign [eco_centre [[lindex $loads 0] getInst]] x y
    set inst [new_inst $size "hold_${stem}_[llength $cells]" $x $y]
    set out [new_net "hold_${stem}_[llength $cells]_out"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    eco_touch_net $net
    lappend cells $inst
    set slack [delay_needed $bterm]
  }
  lappend dma_cells {*}[lmap inst $cells { $inst getName }]
}
puts "engine physical eco: [llength $dma_cells] delay cells at the DMA inputs"
log_cmd detailed_placement
check_placement
log_cmd global_route -end_incremental
lassign [eco_detailed_route 3] violations seconds
incr route_seconds $seconds
eco_extract

# Repair the changed nets and the ends that the edits left short
# Every other cell and net is held, and so are the DMA bits' nets behind
# their delay cells, so that hold repair pads a DMA bit only at its pin.
proc short_end_nets { setup_floor hold_floor } {
  set nets [dict create]
  foreach {group floor} [list max $setup_floor min $hold_floor] {
    foreach path [find_timing_paths -path_delay $group -group_path_count 5000 -slack_max $floor] {
      set pin [get_property $path endpoint]
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return $nets
}

set repair_rounds [expr { [info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 2 }]
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) != "" } {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
set repair_rounds_run 0
for { set round 1 } { $round <= $repair_rounds } { incr round } {
  set touched_nets [eco_changed_nets]
  dict for {name flag} [short_end_nets $::env(ECO_SETUP_FLOOR) $::env(ECO_HOLD_FLOOR)] {
    dict set touched_nets $name 1
  }
  foreach name [dict keys $dma_fanout_nets] {
    dict unset touched_nets $name
  }
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts "engine physical eco: round $round, setup at SS [eco_ps $setup] ps, hold at FF [eco_ps $hold] ps,\
    [dict size $touched_nets] nets open to repair"
  if { $round > 1 && $setup >= $::env(ECO_SETUP_FLOOR) && $hold >= $::env(ECO_HOLD_FLOOR) } {
    break
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      continue
    }
    set keep 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] && [dict exists $touched_nets [$net getName]] } {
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
  log_cmd global_route -start_incremental
  log_cmd repair_design
  repair_timing_helper -setup
  repair_timing_helper -hold
  log_cmd detailed_placement
  check_placement
  log_cmd global_route -end_incremental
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
  lassign [eco_detailed_route [expr { $round + 3 }]] violations seconds
  incr route_seconds $seconds
  eco_extract
}

# Size the rebuilt trees' roots and leaves again on the repaired wires
# A swap changes the wires at the buffer's pins, so each pass is routed and
# timed before the next.
proc size_roots { } {
  set changed 0
  foreach gate $::new_gates {
    set root [[ord::get_db_block] findInst "balance_root_[lsearch -exact $::new_gates $gate]"]
    set start_size [[$root getMaster] getName]
    set best ""
    foreach size $::env(ECO_ROOT_SIZES) {
      $root swapMaster [master $size]
      set offset [gate_offset $gate]
      if { $best == "" || abs($offset) < abs($best_offset) } {
        set best $size
        set best_offset $offset
      }
    }
    $root swapMaster [master $best]
    if { $best != $start_size } {
      eco_touch_net [[$root findITerm A] getNet]
      eco_touch_net [[$root findITerm Y] getNet]
      incr changed
    }

    # Size each leaf whose sinks stray from the kin's mean
    lassign [gate_tree [[ord::get_db_block] findInst [dict get $::gate_kin [$gate getName]]]] kin_buffers kin_sinks
    set targets [corner_targets $kin_sinks]
    foreach iterm [net_loads [[$root findITerm Y] getNet]] {
      set leaf [$iterm getInst]
      set leaf_sinks [net_loads [[$leaf findITerm Y] getNet]]
      if { abs([corner_offset $leaf_sinks $targets]) <= $::env(ECO_TREE_TOLERANCE) } {
        continue
      }
      set leaf_start [[$leaf getMaster] getName]
      if { [size_leaf $leaf $targets] != $leaf_start } {
        eco_touch_net [[$leaf findITerm Y] getNet]
        incr changed
      }
    }
    puts "engine physical eco: [$root getName] as $best, sinks [format %.1f [gate_offset $gate]] ps after the kin's"
  }
  return $changed
}

for { set pass 1 } { $pass <= $::env(ECO_TREE_PASSES) } { incr pass } {
  if { [size_roots] == 0 } {
    break
  }
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  check_placement
  foreach name $tree_added {
    [$block findInst $name] setPlacementStatus FIRM
  }
  log_cmd global_route -end_incremental
  lassign [eco_detailed_route "tree_$pass"] violations seconds
  incr route_seconds $seconds
  eco_extract
}

set drc_markers [eco_check_drc]
puts "engine physical eco: check_drc finds $drc_markers violations"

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

foreach name $tree_added {
  [$block findInst $name] setPlacementStatus PLACED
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
set rerouted 0
set new_nets 0
dict for {name wire} $end_wires {
  if { ![dict exists $start_wires $name] } {
    incr new_nets
  } elseif { [dict get $start_wires $name] != $wire } {
    incr rerouted
  }
}

# Time the result on extracted wires
eco_extract
set setup_ss [worst_slack -max -corner slow]
set hold_ff [worst_slack -min -corner fast]
set hold_ss [worst_slack -min -corner slow]
set setup_ff [worst_slack -max -corner fast]
set gate_offsets {}
foreach gate $new_gates {
  set kin [$block findInst [dict get $gate_kin [$gate getName]]]
  lassign [gate_tree $gate] buffers sinks
  lassign [gate_tree $kin] kin_buffers kin_sinks
  foreach corner {slow fast} {
    set offset [expr { [mean_arrival $sinks $corner] - [mean_arrival $kin_sinks $corner] }]
    lappend gate_offsets [format %.1f $offset]
    puts "engine physical eco: sinks of [$gate getName] arrive [format %.1f $offset] ps after those of\
      [$kin getName] at the $corner corner"
  }
}
set dma_setup [get_property [lindex [find_timing_paths -from [get_ports dma_*] -path_delay max -corner slow] 0] slack]
set dma_hold [get_property [lindex [find_timing_paths -from [get_ports dma_*] -path_delay min -corner fast] 0] slack]
set hold_cells 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_cells
  }
}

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
puts $report "nets_rerouted $rerouted"
puts $report "nets_new $new_nets"
puts $report "clock_tree_buffers_removed [llength $tree_removed]"
puts $report "clock_tree_buffers_added [llength $tree_added]"
puts $report "clock_tree_sizes [join [dict values $tree_sizes] ,]"
puts $report "new_gate_offsets_slow_fast_ps [join $gate_offsets ,]"
puts $report "dma_hold_buffers_removed [llength $dma_removed]"
puts $report "dma_delay_cells [llength $dma_cells]"
puts $report "flops_restitched [llength $taken]"
puts $report "link_buffers_removed [llength $link_buffers_removed]"
puts $report "chain_links_changed $inserted_links"
puts $report "chain_lengths [join $chain_lengths ,]"
puts $report "chain_longest [tcl::mathfunc::max {*}[lrange $chain_lengths 0 end-1]]"
puts $report "scan_flops $scan_flops"
puts $report "hold_cells $hold_cells"
puts $report "start_setup_ss_ps [format %.1f $start_setup]"
puts $report "start_hold_ff_ps [format %.1f $start_hold]"
puts $report "setup_ss_ps [format %.1f $setup_ss]"
puts $report "hold_ff_ps [format %.1f $hold_ff]"
puts $report "hold_ss_ps [format %.1f $hold_ss]"
puts $report "setup_ff_ps [format %.1f $setup_ff]"
puts $report "dma_setup_ss_ps [format %.1f $dma_setup]"
puts $report "dma_hold_ff_ps [format %.1f $dma_hold]"
puts $report "repair_rounds $repair_rounds_run"
puts $report "route_violations $violations"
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
close $changes

# Draft the sign-off's [frozen] table
# The exceptions are the start cells that the ECO removed, resized or moved,
# the new clock buffers and the flops that hang on them.
set except {}
foreach names [list $removed $resized $moved] {
  lassign [eco_split $names] logic fillers
  foreach name $logic {
    lappend except [string map {\\ {}} $name]
  }
}
foreach name $tree_added {
  lappend except $name
}
foreach inst $resunk {
  lappend except [string map {\\ {}} [$inst getName]]
}
set frozen [open $::env(ECO_FROZEN) w]
puts $frozen "# Generated by flow/scripts/engine_physical_eco.tcl (make engine-physical-eco), do not edit"
puts $frozen "\[frozen\]"
puts $frozen "start = \"$::env(ECO_FROZEN_START)\""
puts $frozen "keep = \[\"placement\", \"clock_tree\", \"pins\", \"pin_order\", \"outline\", \"ports\"\]"
puts $frozen "except = \["
foreach name [lsort -unique $except] {
  puts $frozen "  \"$name\","
}
puts $frozen "\]"
puts $frozen "reason = \"the physical ECO rebuilds the trees of [llength $new_gates] clock gates beside their kin\
([llength $tree_removed] buffers out, [llength $tree_added] in, [llength $resunk] flops on new leaves), replaces\
[llength $dma_removed] DMA hold buffers by [llength $dma_cells] delay cells at the pins, restitches\
[llength $taken] flops into the chains and repairs the nets it changed; it removes\
[llength [lindex [eco_split $removed] 0]], resizes [llength [lindex [eco_split $resized] 0]] and moves\
[llength [lindex [eco_split $moved] 0]] start cells\""
close $frozen

puts "engine physical eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved]; nets rerouted $rerouted, new $new_nets"
puts "engine physical eco: worst setup at SS [format %.1f $setup_ss] ps, worst hold at FF [format %.1f $hold_ff] ps"
