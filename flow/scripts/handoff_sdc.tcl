# Hand-off constraints of one corner

source $::env(SCRIPTS_DIR)/load.tcl

proc say {message} {
  puts "handoff sdc: $message"
  flush stdout
}

# Write the constraints of one mode with plain port delays
# The sign-off SDC runs in a child interpreter in which every SDC command
# is recorded instead of applied, so loops, modes and budgets are evaluated
# exactly as in sign-off. The helper's at_mean_arrival gives a marker, and a
# port delay that carries it is moved by the measured arrival: an input
# delay starts that much later and an output delay ends that much earlier.
proc write_mode_sdc {sdc mode arrivals file title} {
  set reader [interp create]
  $reader eval [list set ::SIGNOFF_MODE $mode]
  $reader eval [list set ::clock_tree_built 1]
  $reader alias ::record_command record_command
  $reader eval {
    proc ::record {kind name arguments} {
      set frame [info frame -2]
      set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
      return [::record_command $kind $name $line $arguments]
    }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                  all_inputs all_outputs all_clocks all_registers current_design} {
      proc ::$name {args} "::record object $name \$args"
    }
    proc ::unknown {name args} { ::record command $name $args }
    rename ::source ::tcl_source
    proc ::source {file} { ::record source source [list $file] }
  }
  set ::arrivals $arrivals
  set ::recorded {}
  set ::objects {}
  set ::helper_read 0
  $reader eval [list ::tcl_source $sdc]
  interp delete $reader

  # Collect the comment blocks of the source and the code lines they head
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set blocks {}
  set start 0
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" [string trim $line]]} {
      if {!$start} {
        set start $number
        set text {}
        set indented [string match {[ \t]*} $line]
      }
      lappend text [string trim $line]
    } elseif {$start} {
      lappend blocks [list $start $indented $text]
      set start 0
    }
  }

  # Write the commands in their order, each group under its own comments
  set out [open $file.new w]
  puts $out $title
  set shown {}
  foreach entry $::recorded {
    lassign $entry line text
    set section ""
    set nearest ""
    foreach block $blocks {
      lassign $block start indented
      if {$start > $line} break
      if {!$indented} {
        set section $block
        set nearest ""
      } else {
        set nearest $block
      }
    }
    set first 1
    foreach heading [list $section $nearest] {
      if {$heading eq "" || $heading in $shown} continue
      lappend shown $heading
      if {$first} { puts $out "" }
      set first 0
      puts $out [join [lindex $heading 2] \n]
    }
    puts $out $text
  }
  puts $out ""
  puts $out "# Clock tree"
  puts $out "# The port delays count from the routed tree, so its clocks are propagated."
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  file rename -force $file.new $file
  return [llength $::recorded]
}

# Record one call of the sign-off SDC
proc record_command {kind name line arguments} {
  switch $kind {
    object {
      set marker "@object[llength $::objects]@"
      lappend ::objects $marker "\[[sdc_words $name $arguments]\]"
      return $marker
    }
    source {
      set file [lindex $arguments 0]
      # Only the sign-off helper is known, and its words are replaced.
      if {[file tail $file] ne "sdc.tcl"} {
        error "the sign-off SDC sources $file, which the hand-off cannot carry"
      }
      set ::helper_read 1
      return ""
    }
  }
  if {$name eq "at_mean_arrival"} {
    if {!$::helper_read} { error "at_mean_arrival before the helper is sourced" }
    set clock [lindex $arguments 0]
    if {![dict exists $::arrivals $clock]} { error "no arrival measured for clock $clock" }
    return [list -clock $clock -reference_pin "@mean@$clock"]
  }
  if {$name eq "mean_clock_arrival"} {
    return [dict get $::arrivals [lindex $arguments 0]]
  }
  if {$name in {set_input_delay set_output_delay}} {
    set arguments [move_port_delay $name $arguments]
  }
  lappend ::recorded [list $line [sdc_words $name $arguments]]
  return ""
}

# Replace the mean-arrival reference of a port delay by a plain number
proc move_port_delay {name arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} { return $arguments }
  set reference [lindex $arguments $at+1]
  if {![regexp {^@mean@(.+)$} $reference -> clock]} { return $arguments }
  set arguments [lreplace $arguments $at $at+1]
  set flags {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
             -network_latency_included -source_latency_included}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {$word ni $flags} {
      break
    }
  }
  set arrival [dict get $::arrivals $clock]
  set budget [lindex $arguments $index]
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  return [lreplace $arguments $index $index [format %.2f [expr {$budget + $sign * $arrival}]]]
}

# Quote a command as SDC words, with recorded objects in place
proc sdc_words {name arguments} {
  set words [list $name]
  foreach word $arguments {
    set at [lsearch -exact $::objects $word]
    if {$at >= 0 && $at % 2 == 0} {
      lappend words [lindex $::objects $at+1]
    } else {
      lappend words [list $word]
    }
  }
  return [join $words " "]
}

# Check that the session holds one corner
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 944 "handoff sdc: one corner a session, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(HANDOFF_CORNER)
set level $::env(DESIGN_NAME)

# Read the final layout and the parasitics of the corner
log_cmd read_lef $::env(TECH_LEF)
log_cmd read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  log_cmd read_lef $lef
}
log_cmd read_def $::env(HANDOFF_DEF)
log_cmd read_spef $::env(HANDOFF_SPEF)

# Read the sign-off constraints of the functional mode behind the built tree
# Both modes share the tree, so its arrival is measured once. The parasitics
# are read again afterwards, because the loads that the SDC sets reach no net
# whose reduced model the arrival search has made.
set signoff_sdc $::env(HANDOFF_SIGNOFF_SDC)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
log_cmd read_sdc $signoff_sdc
set_propagated_clock [all_clocks]
log_cmd read_spef $::env(HANDOFF_SPEF)

# Measure the mean clock arrival at the registers
# A register counts at the middle of its early and late rising edge. Macros
# are no sinks of the tree and are left out.
set arrivals {}
set counts {}
set spans {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set middles {}
  set spreads {}
  foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      utl::error FLW 945 "handoff sdc: [get_full_name $pin] has no rising arrival of $name"
    }
    lappend middles [expr {($early + $late) / 2.0}]
    lappend spreads [expr {$late - $early}]
  }
  if {![llength $middles]} {
    utl::error FLW 946 "handoff sdc: clock $name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  dict set arrivals $name $mean
  set spread [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}]
  dict set counts $name [llength $middles]
  dict set spans $name $spread
  set helper [mean_clock_arrival $name]
  say [format "%s at %s: mean arrival %.2f ps over %d registers, early to late %.2f ps, helper %.2f ps" \
    $name $corner $mean [llength $middles] $spread $helper]

  # Stop where the helper of the sign-off SDC measures otherwise
  if {abs($mean - $helper) > 1.0} {
    utl::error FLW 947 "handoff sdc: $name arrives at $mean ps here and at $helper ps by the helper"
  }
}
# Write the constraints of each mode
set script flow/scripts/handoff_sdc.tcl
set header {}
dict for {name mean} $arrivals {
  set half [expr {[dict get $spans $name] / 2.0}]
  lappend header [format "#   %-5s %7.2f ps over %5d registers, early %7.2f ps, late %7.2f ps" \
    $name $mean [dict get $counts $name] [expr {$mean - $half}] [expr {$mean + $half}]]
}
foreach mode $::env(HANDOFF_MODES) {
  set file $::env(HANDOFF_FOLDER)/${level}_${mode}_${corner}.sdc
  set title [join [concat [list \
    "# Generated by $script: $level constraints, mode $mode, corner $corner" \
    "# Made from [file tail $signoff_sdc]. Each port delay counts from the mean clock" \
    "# arrival at the registers of the routed layout at $corner, which an input" \
    "# delay adds and an output delay subtracts. Early and late are the means" \
    "# of the derated arrivals, for reference:"] $header] \n]
  set count [write_mode_sdc $signoff_sdc $mode $arrivals $file $title]
  say "wrote $file, $count commands"
}
