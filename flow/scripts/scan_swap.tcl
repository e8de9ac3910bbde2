# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]QNx[0-9]+_ASAP7_} $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    utl::error FLW 902 "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan swap: [llength $flops] flip-flops found"

# Rebuild each flop on its twin
# The platform's scan_replace crashes on ASAP7, so the flops are replaced by
# hand. SDFH and SDFL have only QN, like the flops they replace, and equal
# them while SE is 0.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFF([HL])QN(x[0-9]+)_} $master_name {SDF\1\2_} scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "scan swap: $scan_name, the twin of $master_name, is not loaded"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  dict incr swapped "$master_name -> $scan_name"
}

# Report the swap
dict for {pair count} $swapped {
  puts "scan swap: $pair: $count"
}
puts "scan swap: scan_en drives [llength [$scan_enable getITerms]] pins"
