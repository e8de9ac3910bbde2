# Port slack of a final level at one corner

source $::env(SCRIPTS_DIR)/load.tcl

# Read link_level, which links a netlist from Liberty alone
if { ![info exists ::env(LINK_HOOKS)] || $::env(LINK_HOOKS) == "" } {
  utl::error FLW 957 "handoff ports: LINK_HOOKS names no file with link_level"
}
source $::env(LINK_HOOKS)

proc say {message} {
  puts "handoff ports: $message"
  flush stdout
}

# Read the parasitics of the top and, in a flat design, of each tile
proc read_parasitics {design} {
  log_cmd read_spef $::env(PORTS_SPEF)
  if {$design eq "flat"} {
    foreach tile [get_cells -filter "ref_name == pce_tile" *] {
      log_cmd read_spef -path [get_full_name $tile] $::env(PORTS_TILE_SPEF)
    }
  }
}

# Check that the session holds one corner
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 948 "handoff ports: one corner a session, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set level $::env(DESIGN_NAME)
set design $::env(PORTS_DESIGN)
set mode $::env(PORTS_MODE)

# Read the design as laid out, flat or as its Liberty view
# A flat engine links each tile from its netlist, and a view is timed as the
# one instance of a wrapper with the level's ports.
switch $design {
  layout {
    log_cmd read_lef $::env(TECH_LEF)
    log_cmd read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      log_cmd read_lef $lef
    }
    log_cmd read_def $::env(PORTS_DEF)
  }
  flat {
    log_cmd read_verilog $::env(PORTS_NETLIST)
    log_cmd read_verilog $::env(PORTS_TILE_NETLIST)
    if {![link_level $level]} {
      utl::error FLW 949 "handoff ports: $level does not link from Liberty"
    }
    say "linked $level with [llength [get_cells -filter {ref_name == pce_tile} *]] tiles as netlists"
  }
  liberty {
    log_cmd read_liberty -corner $::env(CORNERS) $::env(PORTS_LIBERTY)

    # Write the wrapper from the view's pins
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
      set name [get_name $pin]
      set bit -1
      regexp {^(.+)\[(\d+)\]$} $name -> name bit
      if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
      }
      dict set directions $name [get_property $pin direction]
    }
    set wrapper [file rootname $::env(PORTS_REPORT)]_view.v
    file mkdir [file dirname $wrapper]
    set out [open $wrapper w]
    puts $out "module ${level}_view ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $out "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat . $name ( $name ) }]
    puts $out "  $level u_view ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    log_cmd read_verilog $wrapper
    if {![link_level ${level}_view]} {
      utl::error FLW 949 "handoff ports: ${level}_view does not link from Liberty"
    }
  }
  default {
    utl::error FLW 950 "handoff ports: unknown design '$design'"
  }
}
if {$design ne "liberty"} {
  read_parasitics $design
}

# Read the constraints of the mode behind the built tree
# The parasitics are read again afterwards, as in sign-off, because the loads
# that the SDC sets reach no net whose reduced model the arrival search made.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
log_cmd read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
if {$design ne "liberty"} {
  read_parasitics $design
}

# Group the ports by bus, the clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regsub {\[\d+\]$} $name "" bus
    dict lappend groups [list $bus $direction] $name
  }
}

# Report the worst setup and hold path of every group
set report $::env(PORTS_REPORT)
file mkdir [file dirname $report]
set out [open $report.new w]
puts $out [join {group direction ports setup_ps setup_from setup_to hold_ps hold_from hold_to} \t]
dict for {key names} $groups {
  lassign $key bus direction
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set fields [list $bus $direction [llength $names]]
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths $side [get_ports $names] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] \
                     [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      lappend fields none - -
    } else {
      lappend fields [format %.2f [lindex $worst 0]] {*}[lrange $worst 1 2]
    }
  }
  puts $out [join $fields \t]
  say [format "%-12s %-3s setup %9s hold %9s" $bus $direction [lindex $fields 3] [lindex $fields 6]]
}
close $out
file rename -force $report.new $report
say "wrote $report"
