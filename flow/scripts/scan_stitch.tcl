# Scan chain stitching

set block [ord::get_db_block]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "scan stitch: the design has no port $name"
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

proc centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc centre_y { inst } {
  set box [$inst getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Order flops in bands of rows, alternating direction from band to band.
# Within a band the flops of one clock net follow each other, so that most
# links of the chain join flops on the same branch of the clock tree.
proc serpentine { flops band_height upward } {
  set keyed {}
  foreach inst $flops {
    set band [expr { [centre_y $inst] / $band_height }]
    set x [centre_x $inst]
    if { $band % 2 } {
      set x [expr { -$x }]
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list $band $clock $x $inst]
  }
  set direction [expr { $upward ? "-increasing" : "-decreasing" }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $direction $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]] } {
    lappend flops [list [centre_x $inst] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match {scan_in*} $name] } {
    continue
  }
  set name
}]]
set chains [llength $scan_inputs]
if { $chains == 0 || [llength $flops] == 0 } {
  utl::error FLW 912 "scan stitch: $chains scan inputs and [llength $flops] scan flops"
}
puts "scan stitch: [llength $flops] scan flops in $chains chains"

# Stitch each chain
# Chain c runs from scan_in[c] to scan_out[c] through one vertical slice of
# the scan flops, up its left half and down its right half, so that both ends
# lie near the pins on the bottom edge. The chains differ by one flop at most.
# SDFH has only QN, so each flop shifts out the complement of what it holds.
set band_height [expr { round(8.64 * [$block getDbUnitsPerMicron]) }]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set last [expr { ([llength $flops] * ($chain + 1)) / $chains - 1 }]
  set slice [lrange $flops $first $last]
  set first [expr { $last + 1 }]

  set half [expr { [llength $slice] / 2 }]
  set order [concat \
    [serpentine [lrange $slice 0 [expr { $half - 1 }]] $band_height 1] \
    [serpentine [lrange $slice $half end] $band_height 0]]

  # Keep a flop that samples a port off the end of the chain
  set position [expr { [llength $order] - 1 }]
  while { $position > 0 && [fed_by_port [lindex $order $position]] } {
    incr position -1
  }
  set tail [lindex $order $position]
  set order [lreplace $order $position $position]
  lappend order $tail

  set previous [port_net [lindex $scan_inputs $chain]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # Replace the constant on the chain output with a buffer from the last flop
  set out_name [string map {scan_in scan_out} [lindex $scan_inputs $chain]]
  set out_net [port_net $out_name]
  set removed 0
  set driver [net_driver $out_net]
  if { $driver != "NULL" } {
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] == $out_net } {
        $iterm disconnect
      }
    }
    set removed [remove_dead_cone $driver]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $chain [lindex $scan_inputs $chain] -> [llength $order] flops\
    -> $out_name, [$tail getName] last, $removed constant cells removed"
}
