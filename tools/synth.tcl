# Level synthesis for ASAP7

# Read arguments
# The level, file list and output folder may also come from SYNTH_LEVEL,
# SYNTH_FILES and SYNTH_OUT. Paths count from the project root.
proc setting {name default} {
  global env
  if {[info exists env($name)] && $env($name) ne ""} {
    return $env($name)
  }
  return $default
}

lassign $argv level file_list out
if {$level eq ""} {
  set level [setting SYNTH_LEVEL ""]
}
if {$level eq ""} {
  error "usage: gatesyn tools/synth.tcl LEVEL \[FILE_LIST \[OUTPUT_FOLDER\]\]"
}
if {$file_list eq ""} {
  set file_list [setting SYNTH_FILES designs/$level.json]
}
if {$out eq ""} {
  set out [setting SYNTH_OUT build/synth/$level]
}
cd [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out
puts "synth: $level from $file_list into $out"

# Pin threads
set_thread_count 4

# Read kit cells at the slow corner
# LVT comes first and sets the units (ps, fF). SLVT is allowed where timing
# needs it, and SYNTH_VTS may add RVT.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts [setting SYNTH_VTS {LVT SLVT}]
foreach vt $vts {
  puts "synth: reading $vt cells"
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read macros
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# Bar cells the flow must not see
# The platform bars the weak xp cells and the scan flops, which are swapped in
# after the floorplan. DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop
# has an asynchronous reset. Clock gates come only from the RTL, since clock
# gating is not inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*
  DHLx*_ASAP7* DLLx*_ASAP7*
}

# Read sources
proc source_files {list_file} {
  set channel [open $list_file r]
  set text [read $channel]
  close $channel
  if {[string match *.json $list_file]} {
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
      error "no files list in $list_file"
    }
    return [regexp -all -inline {[^\s",]+} $body]
  }
  set files {}
  foreach line [split $text "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend files $line
    }
  }
  return $files
}

set sources [source_files $file_list]

# Keep the tile as a hardened block in the engine
# Where the tile's layout has written a timing view, the view stands for the
# tile and its RTL is left out. Otherwise the tile is a black box.
if {$level eq "pce_engine"} {
  set tile_lib [setting TILE_LIB build/pce_tile/views/pce_tile_SS.lib]
  if {[file exists $tile_lib]} {
    puts "synth: tile timing from $tile_lib"
    read_liberty $tile_lib
    set sources [lsearch -all -inline -not -glob $sources */pce_tile.sv]
  } else {
    puts "synth: no tile view at $tile_lib, the tile is timed as a black box"
    read_rtl -blackbox pce_tile
  }
}

puts "synth: [llength $sources] source files"
read_rtl -top $level {*}$sources

# Keep registers by name and polarity
# The RTL check of sign-off pairs the netlist's registers with the RTL's, so
# none may be merged, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read constraints of the layout flow
# SIGNOFF_MODE is cleared so that synthesis sees the functional clocks with
# scan_en and test_mode left free, as the layout flow does.
unset -nocomplain env(SIGNOFF_MODE)
set signoff_home [setting SIGNOFF_HOME /opt/signoff]
read_sdc -read_dir $signoff_home flow/sdc/$level.sdc

# Add margin for layout
# Synthesis keeps no margin of its own, so the late cell derate is raised 5%
# over the layout's to leave room for placement, wires and the clock tree.
set_timing_derate -late -cell_delay [setting SYNTH_LATE_DERATE 1.10]

# Keep instantiated clock gates
set clock_gates [get_cells -hierarchical *u_icg]
set rtl_gates [llength $clock_gates]
puts "synth: $rtl_gates clock gates in the RTL"
set_dont_touch $clock_gates

# Synthesize
set effort [setting SYNTH_EFFORT high]
if {[info exists env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]
}
file delete -force $out/stages $out/hints
synthesize -effort $effort -stages $out/stages

# Write netlist and hints
write_netlist $out/$level.v
write_hints $out/hints

# Write reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt

# Count cells
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 slvt 0 rvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts total
  switch -glob -- $name {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
  }
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]
set summary [open $out/summary.txt w]
dict for {key value} $counts {
  puts $summary [format "%-12s %d" $key $value]
}
puts $summary [format "%-12s %.1f" slvt_pct $slvt_share]
puts $summary [format "%-12s %.1f" cell_area $area]
close $summary
puts "synth: [dict get $counts total] cells, [dict get $counts flops] flops,\
  [dict get $counts clock_gates] clock gates, [dict get $counts buffers] buffers,\
  [dict get $counts macros] macros, cell area [format %.1f $area] um2,\
  SLVT [format %.1f $slvt_share]%"

# Check clock gates and SLVT share
if {[dict get $counts clock_gates] != $rtl_gates} {
  puts "synth: FAIL, [dict get $counts clock_gates] clock gates left of $rtl_gates"
  exit 1
}
if {$slvt_share > 32.0} {
  puts "synth: FAIL, SLVT share [format %.1f $slvt_share]% is over 32%"
  exit 1
}
puts "synth: done"
