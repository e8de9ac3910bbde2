# Engine ECO scan chains

# Give a register's name up to the '$' that synthesis appends
proc eco_base_name { name } {
  return [lindex [split $name {$}] 0]
}

# Tell whether a cell is a scan flop
proc eco_is_scan_flop { inst } {
  return [regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]]
}

# Give the output pin that drives a net, or NULL
proc eco_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Trace one chain from its scan_out port back to the pin that enters it
# Returns {entry flops links}: entry is {tile INSTANCE PIN} or {port NAME},
# flops runs from the chain's head to its tail, links holds the buffers met.
proc eco_trace_chain { chain } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 971 "engine eco: the design has no port scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  set flops {}
  set links {}
  set driver [eco_net_driver $net]
  while { 1 } {
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 0 } {
        utl::error FLW 972 "engine eco: chain $chain starts at net [$net getName], which nothing drives"
      }
      set entry [list port [[lindex $bterms 0] getName]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [eco_is_scan_flop $inst] } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif { [[$inst getMaster] getType] == "BLOCK" } {
      set entry [list tile [$inst getName] [[$driver getMTerm] getName]]
      break
    } else {
      set input [$inst findITerm A]
      if { $input == "NULL" } {
        utl::error FLW 973 "engine eco: chain $chain passes [$inst getName] ($master), which is no buffer"
      }
      lappend links $inst
      set net [$input getNet]
    }
    if { $net == "NULL" } {
      utl::error FLW 974 "engine eco: chain $chain is open at [$inst getName]"
    }
    set driver [eco_net_driver $net]
    if { [llength $flops] > 100000 } {
      utl::error FLW 975 "engine eco: chain $chain does not end"
    }
  }
  return [list $entry [lreverse $flops] $links]
}

# Count the scan_out ports
proc eco_scan_chain_count { } {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      incr count
    }
  }
  return $count
}

# Write the chains and the flop masters as a Tcl file that sets
# eco_chains (chain -> {entry {flop names} out_buffer out_master}) and
# eco_flop_masters (base name -> master).
proc eco_write_scan_info { file_name } {
  set block [ord::get_db_block]
  set chains [dict create]
  set total 0
  for { set chain 0 } { $chain < [eco_scan_chain_count] } { incr chain } {
    lassign [eco_trace_chain $chain] entry flops links
    set out_driver [[eco_net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    dict set chains $chain [list $entry [lmap inst $flops { $inst getName }] \
      [$out_driver getName] [[$out_driver getMaster] getName]]
    incr total [llength $flops]
  }
  set masters [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if { [eco_is_scan_flop $inst] } {
      dict set masters [eco_base_name [$inst getName]] [[$inst getMaster] getName]
      incr flop_count
    }
  }
  if { $total != $flop_count } {
    utl::error FLW 976 "engine eco: the chains hold $total of $flop_count scan flops"
  }
  set channel [open $file_name w]
  puts $channel "# scan chains of [$block getName], written by engine_eco_chains.tcl"
  puts $channel [list set eco_chains $chains]
  puts $channel [list set eco_flop_masters $masters]
  close $channel
  puts "engine eco: [dict size $chains] chains, $total scan flops written to $file_name"
  return $chains
}
