# Flat timing of the engine and its tiles

proc setting {name} {
  if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
    error "FLAT_$name is not set"
  }
  return $::env(FLAT_$name)
}

proc say {message} {
  puts "flat timing: $message"
  flush stdout
}

proc run_caught {command} {
  set ::read_failed [catch {uplevel #0 $command} ::read_message]
}

# Run a reading step and fail on any warning or error that it prints
# The step runs inside its own catch because sta's with_output_to_variable
# swallows the errors of its body.
proc read_clean {what command} {
  with_output_to_variable text [list run_caught $command]
  if {[string trim $text] ne ""} { puts [string trimright $text] }
  if {$::read_failed} {
    error "$what failed: $::read_message"
  }
  set faults [lsearch -all -inline -regexp [split $text \n] {(?i)^\s*\[?(warning|error)}]
  if {[llength $faults]} {
    error "$what printed [llength $faults] warnings or errors, the first: [lindex $faults 0]"
  }
}

# Keep the worst path of a search
proc worst_path {name side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    puts $::figures [join [list path $name $side none] \t]
    say [format "%-10s %-5s no path" $name [expr {$side eq "max" ? "setup" : "hold"}]]
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $::figures [join [list path $name $side [format %.2f $slack] $start $finish] \t]
  say [format "%-10s %-5s %8.2f ps  %s -> %s" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack $start $finish]
  report_checks -path_delay $side -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew} -digits 2 {*}$args >> $::paths
}

proc figure {name value} {
  puts $::figures "figure\t$name\t$value"
  say "$name $value"
}

set started [clock milliseconds]
if {[catch {

  set corner [setting CORNER]
  set mode [setting MODE]
  set out [setting OUT]
  file mkdir $out
  set ::figures [open $out/figures.tsv w]
  set ::paths $out/paths.rpt
  set ::path_count [setting PATHS]
  close [open $::paths w]
  say "corner $corner, mode $mode"

  # Check the inputs
  set libraries [setting LIBS]
  set engine_netlist [setting ENGINE_NETLIST]
  set tile_netlist [setting TILE_NETLIST]
  set engine_spef [setting ENGINE_SPEF]
  set tile_spef [setting TILE_SPEF]
  set sdc [setting SDC]
  set link_hooks [setting LINK_HOOKS]
  foreach file [concat $libraries $engine_netlist $tile_netlist $engine_spef $tile_spef $sdc $link_hooks] {
    if {![file readable $file] || [file size $file] == 0} {
      error "input $file is missing or empty"
    }
  }

  # Read the libraries of the corner
  # The kit's cells carry timing groups on output pins, which sta warns of at
  # every cell. The warning is silenced so that other warnings still fail.
  suppress_msg 1212
  foreach library $libraries {
    read_clean "read_liberty [file tail $library]" [list read_liberty $library]
  }
  say "read [llength $libraries] libraries"

  # Link the engine with the tile's netlist
  read_clean "read_verilog" [list read_verilog $engine_netlist]
  read_clean "read_verilog" [list read_verilog $tile_netlist]
  source $link_hooks
  if {![link_level pce_engine]} {
    error "pce_engine does not link: a cell is in no library"
  }
  set tiles [lmap cell [get_cells -filter "ref_name == pce_tile" *] { get_full_name $cell }]
  if {[llength $tiles] != 8} {
    error "the engine holds [llength $tiles] tile instances, expected 8"
  }
  say "linked pce_engine with [llength $tiles] tiles as netlists: $tiles"

  # Annotate the wires of the top and of each tile
  read_clean "read_spef" [list read_spef $engine_spef]
  foreach tile $tiles {
    read_clean "read_spef -path $tile" [list read_spef -path $tile $tile_spef]
  }
  say "read the engine's parasitics and the tile's for each instance"

  # Fail on drivers without parasitics whose nets have loads
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set unread {}
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) (partially )?unannotated} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "part"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "part"} {
      lappend unread "$name (in part)"
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      set others 1
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set others 0
    } else {
      error "report_parasitic_annotation names $name, which is no pin or port"
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $others} {
      incr dangling
    } else {
      lappend unread $name
    }
  }
  figure unannotated_drivers_without_loads $dangling
  figure unannotated_drivers [llength $unread]
  if {[llength $unread]} {
    error "[llength $unread] drivers with loads have no parasitics, the first: [lrange $unread 0 4]"
  }

  # Read the constraints of the mode behind the built tree
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_clean "read_sdc" [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
  say "read [file tail $sdc] in mode $mode"

  # Check that every register is clocked and every tile endpoint timed
  with_output_to_variable clocking { check_setup -verbose -no_clock }
  if {[regexp {There are (\d+)} $clocking -> count]} {
    error "$count register clock pins are unclocked or held constant"
  }
  with_output_to_variable open_ends { check_setup -verbose -unconstrained_endpoints }
  set untimed [lsearch -all -inline -regexp [split $open_ends \n] {^\s+\S}]
  set listing [open $out/unconstrained.txt w]
  puts $listing [join [lmap line $untimed { string trim $line }] \n]
  close $listing
  set tile_untimed [lsearch -all -inline -glob $untimed "*u_tile*"]
  # In shift the scan enable deselects the D input of every flop, and sta then
  # leaves those pins untimed.
  if {$mode eq "shift"} {
    set tile_untimed [lsearch -all -inline -not -regexp $tile_untimed {/D\s*$}]
  }
  figure unconstrained_endpoints [llength $untimed]
  if {[llength $tile_untimed]} {
    error "[llength $tile_untimed] endpoints in or at the tiles are untimed, the first: [string trim [lindex $tile_untimed 0]]"
  }

  # Report the worst setup and hold paths of the whole engine
  worst_path all max
  worst_path all min

  # Write every setup end under a slack bound, for the work list of a grade
  if {[info exists ::env(FLAT_ENDS_UNDER)] && $::env(FLAT_ENDS_UNDER) ne ""} {
    set bound $::env(FLAT_ENDS_UNDER)
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $bound -sort_by_slack]
    set listing [open $out/ends.tsv w]
    foreach end $ends {
      puts $listing [join [list [format %.2f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
    close $listing
    figure ends_under_bound [llength $ends]
  }

  # Split the registers into the tiles' and the top's
  set tile_registers {}
  set top_registers {}
  foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    if {[string match u_tile* [get_full_name $cell]]} {
      lappend tile_registers $cell
    } else {
      lappend top_registers $cell
    }
  }
  say "[llength $top_registers] top registers, [llength $tile_registers] tile registers"

  # Report the paths inside the tiles and across their boundary
  worst_path inside max -from $tile_registers -to $tile_registers
  worst_path inside min -from $tile_registers -to $tile_registers
  set crossings [dict create \
    broadcast [get_pins {u_tile*/idx_* u_tile*/ref_* u_tile*/act_*}] \
    stall [get_pins u_tile*/stall] \
    reset [get_pins u_tile*/rst_n] \
    return [get_pins u_tile*/psum_data*] \
    scan [get_pins {u_tile*/scan_in* u_tile*/scan_out*}]]
  dict for {name pins} $crossings {
    foreach side {max min} {
      worst_path $name $side -through $pins
    }
  }

  # Compare the clock arrival at the tile registers with the top's
  # The arrival of a register is midway between its early and late rising edge.
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      error "[get_full_name $pin] has no rising clock arrival ($early, $late)"
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
    dict lappend arrivals $group [list $early $late]
  }
  set groups [dict create top [dict get $arrivals top] tiles {}]
  foreach tile $tiles {
    dict set groups tiles [concat [dict get $groups tiles] [dict get $arrivals $tile]]
    dict set groups $tile [dict get $arrivals $tile]
  }
  dict for {group pairs} $groups {
    set middles [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    puts $::figures [join [list clock $group [llength $pairs] [format %.2f $mean] [format %.2f $earliest] [format %.2f $latest]] \t]
    say [format "clock at %-6s %6d registers, mean %7.2f ps, early %7.2f, late %7.2f" $group [llength $pairs] $mean $earliest $latest]
    dict set means $group $mean
  }
  figure clock_tiles_against_top_ps [format %.2f [expr {[dict get $means tiles] - [dict get $means top]}]]

  figure seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  close $::figures
  say "done"

} message]} {
  say "FAIL $message"
  exit 1
}
exit 0
