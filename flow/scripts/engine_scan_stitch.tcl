# Engine scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 951 "engine scan stitch: the design has no port $name"
  }
  return [$bterm getNet]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr loads
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Remove a cell whose outputs drive nothing, and then whatever fed only it
proc remove_dead_cone { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] && [net_loads $net] > 0 } {
      return 0
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $net
    }
  }
  set removed 1
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set driver [net_driver $net]
    if { $driver != "NULL" } {
      incr removed [remove_dead_cone $driver]
    }
  }
  return $removed
}

# Tell whether a flop samples an input port, through buffers at most
proc fed_by_port { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 4 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match {BUF*} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the clock port behind a clock net
# The trace passes clock gates and buffers. Results are kept by net, because
# thousands of flops share a few gated nets. The flow sources this script
# inside a procedure, so the cache lives in the global namespace.
proc clock_port { net } {
  set name [$net getName]
  if { [dict exists $::clock_ports $name] } {
    return [dict get $::clock_ports $name]
  }
  set port ""
  set bterms [$net getBTerms]
  if { [llength $bterms] > 0 } {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [net_driver $net]
    if { $driver != "NULL" } {
      set master [[$driver getMaster] getName]
      if { [string match ICG* $master] } {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set port [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set ::clock_ports $name $port
  return $port
}

proc centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc centre_y { inst } {
  set box [$inst getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Order flops by clock net, then in bands of rows, alternating direction
# from band to band. A chain link between two clock gates crosses branches
# that share little of the tree, so each gated net is stitched whole before
# the chain moves on, the nets taken in the order of their mean band.
proc serpentine { flops band_height downward } {
  set keyed {}
  set bands [dict create]
  foreach inst $flops {
    set band [expr { [centre_y $inst] / $band_height }]
    set x [centre_x $inst]
    if { $band % 2 } {
      set x [expr { -$x }]
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend bands $clock $band
    lappend keyed [list $band $clock $x $inst]
  }
  set rank [dict create]
  dict for {clock members} $bands {
    dict set rank $clock [expr { double([tcl::mathop::+ {*}$members]) / [llength $members] }]
  }
  set direction [expr { $downward ? "-decreasing" : "-increasing" }]
  set keyed [lmap entry $keyed { linsert $entry 0 [dict get $rank [lindex $entry 1]] }]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 1 $direction $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -real -index 0 $direction $keyed]
  return [lmap entry $keyed { lindex $entry 4 }]
}

proc sort_by { flops axis } {
  set keyed [lmap inst $flops { list [centre_$axis $inst] $inst }]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Split a list into parts whose sizes differ by one at most
proc split_even { items parts } {
  set result {}
  set first 0
  for { set part 0 } { $part < $parts } { incr part } {
    set last [expr { ([llength $items] * ($part + 1)) / $parts - 1 }]
    lappend result [lrange $items $first $last]
    set first [expr { $last + 1 }]
  }
  return $result
}

proc is_synchronizer { inst } {
  foreach pattern $::env(SCAN_SYNC_INSTANCES) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Collect the scan flops by clock
set ::clock_ports [dict create]
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 952 "engine scan stitch: [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend domains $port $inst
}
set core_flops [dict get $domains clk]
set apb_flops [dict get $domains pclk]
puts "engine scan stitch: [llength $core_flops] clk flops, [llength $apb_flops] pclk flops"

# Find the tiles by row
set tiles [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pce_tile" && [regexp {^u_tile([0-9]+)$} [$inst getName] -> index] } {
    dict set tiles $index $inst
  }
}
set tile_chains [expr { 2 * [dict size $tiles] }]
set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if { $scan_inputs != $tile_chains + 1 } {
  utl::error FLW 956 "engine scan stitch: $scan_inputs scan inputs for [dict size $tiles] tiles"
}
set tile_ys [lsort -integer [lmap inst [dict values $tiles] { centre_y $inst }]]
set row_middle [expr { ([lindex $tile_ys 0] + [lindex $tile_ys end]) / 2 }]
set upper_chains {}
set lower_chains {}
for { set chain 0 } { $chain < $tile_chains } { incr chain } {
  set tile [dict get $tiles [expr { $chain / 2 }]]
  set entry [list [centre_x $tile] $chain]
  if { [centre_y $tile] > $row_middle } {
    lappend upper_chains $entry
  } else {
    lappend lower_chains $entry
  }
}
set upper_chains [lmap entry [lsort -integer -index 0 $upper_chains] { lindex $entry 1 }]
set lower_chains [lmap entry [lsort -integer -index 0 $lower_chains] { lindex $entry 1 }]

# Share the clk flops among the tile chains
# The lower half of the flops by height goes to the chains of the lower tile
# row and the upper half to the upper row. Each half is cut into vertical
# slices of equal count, handed out left to right in the order of the tiles.
set halves [split_even [sort_by $core_flops y] 2]
set shares [dict create]
foreach half $halves chains [list $lower_chains $upper_chains] {
  foreach slice [split_even [sort_by $half x] [llength $chains]] chain $chains {
    dict set shares $chain $slice
  }
}
dict set shares $tile_chains $apb_flops

# Stitch each chain
# Chains of the upper row run down from the tile edge, those of the lower row
# run up. Synchronizer flops are moved to the front of a chain, so that no
# chain ends on the first stage of a synchronizer.
set band_height [expr { round(4.32 * $dbu) }]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stitched 0
dict for {chain flops} $shares {
  set downward [expr { $chain in $upper_chains }]
  set order [serpentine $flops $band_height $downward]
  set early {}
  set rest {}
  foreach inst $order {
    if { [is_synchronizer $inst] } {
      lappend early $inst
    } else {
      lappend rest $inst
    }
  }
  set order [concat $early $rest]

  # Keep a flop that samples a port off the end of the chain
  set position [expr { [llength $order] - 1 }]
  while { $position > [llength $early] && [fed_by_port [lindex $order $position]] } {
    incr position -1
  }
  set tail [lindex $order $position]
  set order [lreplace $order $position $position]
  lappend order $tail
  if { [is_synchronizer $tail] } {
    utl::error FLW 953 "engine scan stitch: chain $chain would end on [$tail getName]"
  }

  # Enter the chain through the tile, or from the port for the APB chain
  set out_name "scan_out\[$chain\]"
  if { $chain < $tile_chains } {
    set tile [dict get $tiles [expr { $chain / 2 }]]
    set tile_out [$tile findITerm "scan_out\[[expr { $chain % 2 }]\]"]
    set out_net [$tile_out getNet]
    if { $out_net == "NULL" } {
      utl::error FLW 955 "engine scan stitch: [$tile getName] [$tile_out getName] is unconnected"
    }
    $tile_out disconnect
    set previous [odb::dbNet_create $block "scan_tile_out_$chain"]
    $tile_out connect $previous
    set entry [$tile getName]
  } else {
    set previous [port_net "scan_in\[$chain\]"]
    set out_net [port_net $out_name]
    set driver [net_driver $out_net]
    if { $driver != "NULL" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] == $out_net } {
          $iterm disconnect
        }
      }
      remove_dead_cone $driver
    }
    set entry "scan_in\[$chain\]"
  }

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # Drive the chain output from the last flop
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED

  incr stitched [llength $order]
  puts "engine scan stitch: chain $chain $entry -> [llength $order] flops\
    ([llength $early] synchronizer) -> $out_name, [$tail getName] last"
}

# Check that every scan flop is on a chain
set total [expr { [llength $core_flops] + [llength $apb_flops] }]
if { $stitched != $total } {
  utl::error FLW 954 "engine scan stitch: $stitched of $total scan flops stitched"
}
puts "engine scan stitch: [expr { $tile_chains + 1 }] chains, $stitched flops"
