# Engine status ECO target netlist

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_eco_chains.tcl]

# Read the start layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a start register by its name up to the '$' that synthesis appends
proc status_flop { base } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string map {\\ {}} [eco_base_name [$inst getName]]] == $base } {
      return $inst
    }
  }
  utl::error FLW 960 "status eco: no register $base in the start layout"
}

proc status_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 961 "status eco: [$inst getName] has no net on $pin"
  }
  return $net
}

# Tell whether a net feeds scan inputs alone, through buffers and inverters
proc status_scan_only { net depth } {
  if { $depth > 8 } {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" && [eco_is_scan_flop $inst] } {
      continue
    }
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" && [llength [$out getBTerms]] == 0 && [status_scan_only $out [expr { $depth + 1 }]] } {
        continue
      }
    }
    return 0
  }
  return [expr { $loads > 0 }]
}

# Give the functional loads of a register's output, leaving its chain link
proc status_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" && [eco_is_scan_flop $inst] } {
      continue
    }
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" && [llength [$out getBTerms]] == 0 && [status_scan_only $out 1] } {
        continue
      }
    }
    lappend loads $iterm
  }
  if { [llength [$net getBTerms]] > 0 } {
    utl::error FLW 962 "status eco: [$net getName] drives a port"
  }
  return $loads
}

# Add a cell of the start registers' flavour
proc status_cell { name function connections } {
  set master [[ord::get_db] findMaster "${function}_$::status_flavour"]
  if { $master == "NULL" } {
    utl::error FLW 963 "status eco: no cell ${function}_$::status_flavour"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc status_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 964 "status eco: net $name exists already"
  }
  return $net
}

# Registers and nets of the APB block
set busy_flop [status_flop u_apb.u_busy_sync.q]
set done_flop [status_flop u_apb.u_done_sync.q]
set ack_flop [status_flop u_apb.u_ack_sync.q]
set request_flop [status_flop u_apb.start_request]
set delay_flop [status_flop u_apb.prst_delay]
foreach inst [list $busy_flop $done_flop $ack_flop $request_flop $delay_flop] {
  if { ![eco_is_scan_flop $inst] } {
    utl::error FLW 965 "status eco: [$inst getName] is no scan flop"
  }
}
regexp {_(ASAP7_75t_[A-Z]+)$} [[$busy_flop getMaster] getName] -> status_flavour
set busy_n [status_net $busy_flop QN]
set done_n [status_net $done_flop QN]
set ack_n [status_net $ack_flop QN]
set request_n [status_net $request_flop QN]
set request_next [status_net $request_flop D]
set reset [status_net $delay_flop D]
foreach net [list $busy_n $done_n $ack_n $request_n $request_next $reset] {
  if { [$net isDoNotTouch] } {
    utl::error FLW 967 "status eco: [$net getName] is dont_touch"
  }
}
set busy_loads [status_loads $busy_n]
set done_loads [status_loads $done_n]
puts "status eco: [llength $busy_loads] loads of [$busy_n getName], [llength $done_loads] of [$done_n getName]"
if { [llength $busy_loads] == 0 || [llength $done_loads] == 0 } {
  utl::error FLW 966 "status eco: the status registers drive no logic"
}

# Add the queued register on the busy register's clock and scan enable
# Its scan input stays open, for the ECO to splice it into a chain.
set queued_n [status_new_net u_apb.queued_n]
set queued_next [status_new_net u_apb.queued_next]
set queued [odb::dbInst_create $block [$busy_flop getMaster] {u_apb.queued$_DFF_P_}]
[$queued findITerm CLK] connect [status_net $busy_flop CLK]
[$queued findITerm SE] connect [status_net $busy_flop SE]
[$queued findITerm D] connect $queued_next
[$queued findITerm QN] connect $queued_n

# Build the status levels and the queued register's next state
# The APB reset is read at prst_delay's input, and pending_n is
# ~(start_request | ack_sync).
set queued_q [status_new_net u_apb.queued_q]
set pending_n [status_new_net u_apb.status_pending_n]
set hold [status_new_net u_apb.queued_hold]
set status_busy [status_new_net u_apb.status_busy]
set rises [status_new_net u_apb.queued_set]
set busy_shown_n [status_new_net u_apb.status_busy_n]
set done_shown_n [status_new_net u_apb.status_done_n]
status_cell u_apb.status_eco_queued INVx1 [list A $queued_n Y $queued_q]
status_cell u_apb.status_eco_pending AND2x2 [list A $request_n B $ack_n Y $pending_n]
status_cell u_apb.status_eco_hold NOR3x1 [list A $queued_n B $pending_n C $reset Y $hold]
status_cell u_apb.status_eco_busy NAND2x2 [list A $busy_n B $queued_n Y $status_busy]
status_cell u_apb.status_eco_set AND3x1 [list A $request_next B $request_n C $status_busy Y $rises]
status_cell u_apb.status_eco_next OR2x2 [list A $rises B $hold Y $queued_next]
status_cell u_apb.status_eco_busy_n AND2x2 [list A $busy_n B $queued_n Y $busy_shown_n]
status_cell u_apb.status_eco_done_n OR2x2 [list A $done_n B $queued_q Y $done_shown_n]

# Move the functional loads onto the shown levels
foreach iterm $busy_loads {
  $iterm disconnect
  $iterm connect $busy_shown_n
}
foreach iterm $done_loads {
  $iterm disconnect
  $iterm connect $done_shown_n
}
puts "status eco: queued register and 8 cells added, [expr { [llength $busy_loads] + [llength $done_loads] }] loads moved"

# Write the target netlist
log_cmd write_verilog $::env(ECO_TARGET)
