# Engine repair behind the clock tree, with the register files' gates

# The tree builder leaves a latency standing on a register file pin behind a
# gate, where the timer would then take it as ideal. The tree is built, so
# every memory pin's latency is taken off before the constraints are read
# again and timing is repaired.
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
unset_clock_latency $memory_pins
puts "engine cts budgets: latencies taken off [llength $memory_pins] memory clock pins"

namespace eval ::gate_branches {
  # Registers whose data comes from an input port or goes to an output port,
  # leaving out the clocks, resets and test ports
  proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*)$} $name]} {
        lappend inputs $port
      }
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

  # Cells clocked from a net, through buffers and clock gates
  proc clocked_below { net } {
    set found {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set out "NULL"
      if { [regexp {^(BUF|HB)} $master] } {
        set out [$inst findITerm Y]
      } elseif { [string match ICG* $master] } {
        set out [$inst findITerm GCLK]
      }
      if { $out != "NULL" && [$out getNet] != "NULL" } {
        set found [concat $found [clocked_below [$out getNet]]]
      } else {
        lappend found [string map {\\ {}} [$inst getName]]
      }
    }
    return $found
  }

  # Give each gate whose clock net also clocks a port register a buffer of
  # its own, a copy of that net's driver on the driver's input net, so that
  # its branch clocks nothing else and the gate keeps its place in the tree.
  # The copy stands where the driver stands and is legalized with the repair.
  proc separate { } {
    set block [ord::get_db_block]
    set ports [port_registers]
    puts "engine cts budgets: [dict size $ports] registers on port paths"
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![string match *.g_macros.*_gate.u_icg $name] } {
        continue
      }
      set clock [$inst findITerm CLK]
      set net [$clock getNet]
      set shared 0
      foreach cell [clocked_below $net] {
        if { [dict exists $ports $cell] } {
          incr shared
        }
      }
      if { $shared == 0 } {
        continue
      }
      set driver ""
      foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
          set driver [$term getInst]
        }
      }
      if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        utl::error FLW 990 "engine cts budgets: the clock net [$net getName] of $name has no buffer as its driver"
      }
      set input [[$driver findITerm A] getNet]
      set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_gate_$count"]
      set branch [odb::dbNet_create $block "clknet_gate_$count"]
      $branch setSigType CLOCK
      lassign [$driver getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $branch
      $clock disconnect
      $clock connect $branch
      puts "engine cts budgets: $name leaves [$net getName] ($shared port registers below) for\
        [$copy getName], a [[$driver getMaster] getName] on [$input getName]"
      incr count
    }
    puts "engine cts budgets: $count gates given a buffer of their own"
  }
}
::gate_branches::separate

source [file join [file dirname [info script]] engine_cts_budgets.tcl]
