# Engine ECO target netlist

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]

# Read the new netlist
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_verilog $::env(ECO_NETLIST)
log_cmd link_design $::env(DESIGN_NAME)
source $::env(ECO_SCAN_INFO)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# As in scan_swap.tcl, with the start layout's master for a kept flop.
set kept 0
set fresh {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour] } {
    if { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
      utl::error FLW 981 "engine eco target: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set base [eco_base_name $name]
  if { [dict exists $eco_flop_masters $base] } {
    set scan_name [dict get $eco_flop_masters $base]
    incr kept
  } else {
    set scan_name SDF${edge}${drive}_$flavour
    lappend fresh $name
  }
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 982 "engine eco target: $scan_name for $name is not loaded"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "engine eco target: $kept flops kept, [llength $fresh] new"
foreach name $fresh {
  puts "engine eco target: new flop $name"
}

# Index the scan flops by base name
set by_base [dict create]
foreach inst [$block getInsts] {
  if { [eco_is_scan_flop $inst] } {
    dict set by_base [eco_base_name [$inst getName]] $inst
  }
}

# Give the net of a cell's output pin, made anew where the pin has none
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a cell whose outputs drive nothing, and then whatever fed only it
proc remove_dead_cone { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          return
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        return
      }
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set driver [eco_net_driver $net]
    if { $driver != "NULL" } {
      remove_dead_cone [$driver getInst]
    }
  }
}

# Stitch the chains in the start layout's order
set gone {}
set stitched 0
dict for {chain info} $eco_chains {
  lassign $info entry names out_buffer out_master
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if { [lindex $entry 0] == "tile" } {
    lassign $entry kind tile_name pin
    set tile_pin [[$block findInst $tile_name] findITerm $pin]
    $tile_pin disconnect
    set previous [odb::dbNet_create $block "scan_tile_out_$chain"]
    $tile_pin connect $previous
  } else {
    set previous [[$block findBTerm [lindex $entry 1]] getNet]
    set driver [eco_net_driver $out_net]
    if { $driver != "NULL" } {
      $driver disconnect
      remove_dead_cone [$driver getInst]
    }
  }
  set count 0
  foreach name $names {
    set base [eco_base_name $name]
    if { ![dict exists $by_base $base] } {
      lappend gone $name
      continue
    }
    set inst [dict get $by_base $base]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr count
  }
  set buffer [odb::dbInst_create $block [$db findMaster $out_master] $out_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  incr stitched $count
  puts "engine eco target: chain $chain, $count of [llength $names] flops"
}
foreach name $gone {
  puts "engine eco target: flop $name is gone, its chain closes over it"
}
puts "engine eco target: $stitched flops stitched, [llength $gone] gone, [llength $fresh] new to splice"

# Write the target netlist
log_cmd write_verilog $::env(ECO_TARGET)
