# Macro clock pins of one release in one corner

proc setting {name} {
  if {![info exists ::env(MACRO_CLOCKS_$name)] || $::env(MACRO_CLOCKS_$name) eq ""} {
    error "MACRO_CLOCKS_$name is not set"
  }
  return $::env(MACRO_CLOCKS_$name)
}

proc say {message} {
  puts "macro clocks: $message"
  flush stdout
}

proc run_caught {command} {
  set ::read_failed [catch {uplevel #0 $command} ::read_message]
}

# Run a reading step and fail on any warning or error that it prints
# The step runs inside its own catch because with_output_to_variable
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

# Return the driver and the leaf loads of a net from report_net
proc net_pins {net} {
  with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
  set section ""
  set drivers {}
  set loads {}
  foreach line [split $text \n] {
    if {[regexp {^(Driver|Load|Hierarchical) pins} $line -> section]} continue
    if {[string trim $line] eq ""} {
      set section ""
      continue
    }
    if {$section eq ""} continue
    if {![regexp {^\s*(\S+)\s+\S+(?:\s+\((\S+)\))?} $line -> name cell]} {
      error "report_net of [get_full_name $net] has an unparsed line: $line"
    }
    if {$section eq "Driver"} {
      lappend drivers [list $name $cell]
    } elseif {$section eq "Load"} {
      lappend loads $name
    }
  }
  return [list $drivers $loads]
}

# The clock pins that a net reaches through buffers
proc sinks_below {net} {
  set found {}
  lassign [net_pins $net] drivers loads
  foreach load $loads {
    set cell [get_cells -of_objects [get_pins $load]]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      set out [get_pins -quiet "[get_full_name $cell]/Y"]
      if {[llength $out] == 1} {
        set next [get_nets -quiet -of_objects $out]
        if {[llength $next] == 1} {
          set found [concat $found [sinks_below $next]]
        }
      }
    } else {
      lappend found $load
    }
  }
  return $found
}

# Write the rising clock arrival and the slews of a pin
# Registers whose data comes from an input port or goes to an output port,
# leaving out the clocks, resets and test ports
proc port_registers {} {
  set skipped {clk pclk rst_n presetn scan_en test_mode scan_in*}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {!$skip} { lappend inputs $port }
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_out*]
  set found [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                  [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]] {
    if {[get_full_name $cell] ne "" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# The same through the design's clock gates
proc sinks_through_gates {net} {
  set found {}
  lassign [net_pins $net] drivers loads
  foreach load $loads {
    set cell [get_cells -of_objects [get_pins $load]]
    set out ""
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      set out [get_pins -quiet "[get_full_name $cell]/Y"]
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set out [get_pins -quiet "[get_full_name $cell]/GCLK"]
    }
    set next [expr {[llength $out] == 1 ? [get_nets -quiet -of_objects $out] : ""}]
    if {[llength $next] == 1} {
      set found [concat $found [sinks_through_gates $next]]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc report_pin {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    puts $::table "missing\t$pin_name\tno such pin"
    return 0
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts $::table "missing\t$pin_name\tno rising arrival of clk"
    return 0
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $::table [join [list pin $pin_name $early $late [format %.3f $rise] [format %.3f $fall]] \t]
  return 1
}

if {[catch {

  set corner [setting CORNER]
  set ::table [open [setting OUT] w]
  say "corner $corner"

  # Check the inputs
  set libraries [setting LIBS]
  set engine_netlist [setting ENGINE_NETLIST]
  set tile_netlist [setting TILE_NETLIST]
  set engine_spef [setting ENGINE_SPEF]
  set tile_spef [setting TILE_SPEF]
  set sdc [setting SDC]
  set link_hooks [setting LINK_HOOKS]
  set pin_list [setting PINS]
  foreach file [concat $libraries $engine_netlist $tile_netlist $engine_spef $tile_spef $sdc $link_hooks $pin_list] {
    if {![file readable $file] || [file size $file] == 0} {
      error "input $file is missing or empty"
    }
  }

  # Read the libraries of the corner
  # The kit's cells carry timing groups on output pins, which the timer warns
  # of at every cell. The warning is silenced so that other warnings still fail.
  suppress_msg 1212
  foreach library $libraries {
    read_clean "read_liberty [file tail $library]" [list read_liberty $library]
  }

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
  say "linked pce_engine with [llength $tiles] tiles"

  # Annotate the wires of the top and of each tile
  read_clean "read_spef" [list read_spef $engine_spef]
  foreach tile $tiles {
    read_clean "read_spef -path $tile" [list read_spef -path $tile $tile_spef]
  }

  # Fail on drivers with loads but without parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unread {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [lindex [net_pins $net] 1]]} {
      lappend unread $name
    }
  }
  if {[llength $unread]} {
    error "[llength $unread] drivers with loads have no parasitics, the first: [lrange $unread 0 4]"
  }
  say "read the parasitics of the engine and of each tile"

  # Read the functional constraints behind the built tree
  set ::SIGNOFF_MODE [setting MODE]
  set ::clock_tree_built 1
  read_clean "read_sdc" [list read_sdc $sdc]
  set_propagated_clock [all_clocks]

  # Report each listed pin, and the driver and loads of each macro pin's net
  set handle [open $pin_list]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set missing 0
  set macros 0
  foreach line $lines {
    lassign [split $line \t] kind pin_name
    if {$kind eq "macro"} {
      incr macros
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        puts $::table "missing\t$pin_name\tno such pin"
        incr missing
        continue
      }
      lassign [net_pins [get_nets -of_objects $pin]] drivers loads
      if {[llength $drivers] != 1} {
        puts $::table "missing\t$pin_name\t[llength $drivers] drivers"
        incr missing
        continue
      }
      puts $::table [join [concat driver $pin_name [lindex $drivers 0]] \t]
      foreach load $loads {
        if {$load ne $pin_name} {
          puts $::table "load\t$pin_name\t$load"
          if {![report_pin $load]} { incr missing }
        }
      }
    } elseif {$kind eq "below"} {
      # Every clock sink below a net, through buffers, reported in turn
      set net [get_nets -quiet $pin_name]
      if {[llength $net] != 1} {
        puts $::table "missing\t$pin_name\tno such net"
        incr missing
        continue
      }
      set sinks [sinks_below $net]
      foreach sink $sinks {
        puts $::table "below\t$pin_name\t$sink"
        if {![report_pin $sink]} { incr missing }
      }
      continue
    } elseif {$kind eq "gates"} {
      # The clock pins of the cells that match a pattern
      set cells [get_cells -quiet $pin_name]
      if {[llength $cells] == 0} {
        puts $::table "missing\t$pin_name\tno such cells"
        incr missing
        continue
      }
      foreach cell $cells {
        set clock_pin "[get_full_name $cell]/CLK"
        puts $::table "gate\t$clock_pin"
        if {![report_pin $clock_pin]} { incr missing }
      }
      continue
    } elseif {$kind eq "branches"} {
      # Each gate's clock net, its driver, and the registers below it, with
      # those on port paths counted apart
      if {![info exists port_registers]} {
        set port_registers [port_registers]
        say "[dict size $port_registers] registers on port paths"
      }
      set cells [get_cells -quiet $pin_name]
      if {[llength $cells] == 0} {
        puts $::table "missing\t$pin_name\tno such cells"
        incr missing
        continue
      }
      foreach cell $cells {
        set clock_pin "[get_full_name $cell]/CLK"
        set net [get_nets -quiet -of_objects [get_pins $clock_pin]]
        lassign [net_pins $net] drivers loads
        if {[llength $drivers] != 1} {
          puts $::table "missing\t$clock_pin\t[llength $drivers] drivers"
          incr missing
          continue
        }
        set registers 0
        set on_ports {}
        foreach sink [sinks_through_gates $net] {
          set sink_cell [get_cells -of_objects [get_pins $sink]]
          if {![get_property [get_lib_cells -of_objects $sink_cell] is_sequential] || \
              [regexp {^(ICG|fake)} [get_property $sink_cell ref_name]]} continue
          incr registers
          if {[dict exists $port_registers [get_full_name $sink_cell]]} {
            lappend on_ports [get_full_name $sink_cell]
          }
        }
        puts $::table [join [list branch $clock_pin [lindex $drivers 0 0] [get_full_name $net] $registers \
          [llength $on_ports] [join [lrange $on_ports 0 4] ,]] \t]
      }
      continue
    } elseif {$kind ne "sink"} {
      error "unknown line in [file tail $pin_list]: $line"
    }
    if {![report_pin $pin_name]} { incr missing }
  }
  say "reported [llength $lines] pins, $macros of them on macros, $missing missing"

  puts $::table "done"
  close $::table

} message]} {
  say "FAIL $message"
  exit 1
}
exit 0
