# Bluefin-PCE engine constraints

# Mode
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift}} {
  error "unknown SIGNOFF_MODE '$mode', expected func or shift"
}

# Speed grade
# The 1.125 GHz grade is the default. PCE_GRADE selects the 1.25 GHz grade,
# from a variable of the reading session or from the environment.
set grade 1125
if {[info exists ::PCE_GRADE]} {
  set grade $::PCE_GRADE
} elseif {[info exists ::env(PCE_GRADE)] && $::env(PCE_GRADE) ne ""} {
  set grade $::env(PCE_GRADE)
}
if {$grade ni {1125 1250}} {
  error "unknown PCE_GRADE '$grade', expected 1125 or 1250"
}

# Core clock
set grade_period [dict create 1125 889 1250 800]
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period [dict get $grade_period $grade]
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
if {$mode eq "shift"} {
  set pclk_period 10000
  set pclk_setup_uncertainty 27
} else {
  set pclk_period 5000
  set pclk_setup_uncertainty 150
}
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macro derates
# The SRAM views are typical only, so their delays carry 10% either way.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
# The timing views are written without port drivers, because the driver of
# the clock port would otherwise be counted into every arc of the views.
if {![info exists engine_port_drivers] || $engine_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Test controls
if {$mode eq "func"} {
  # Functional timing is signed off with scan shift and test mode off.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Scan shift runs with test mode and shift enable both asserted.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# Port budgets at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# DMA load link
set dma_inputs [get_ports dma_* -filter "direction == input"]
set dma_outputs [get_ports dma_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 400 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# Drain link
set drain_inputs [get_ports drn_* -filter "direction == input"]
set drain_outputs [get_ports drn_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 440 $drain_inputs
set_input_delay {*}$core_outside -min 0 $drain_inputs
set_output_delay {*}$core_outside -max 440 $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# APB port and interrupt
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan and test mode
# Chains 0 to 15 shift on clk and chain 16 on pclk. The shift enable and test
# mode reach both domains but are counted from clk alone, so their paths into
# pclk registers fall under the crossing bound below.
set core_test_budget [expr {0.2 * $clk_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat test_mode scan_en $core_scan_inputs]]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set apb_test_budget [expr {0.2 * $pclk_period}]
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Asynchronous resets
# rst_n and presetn enter two-flop synchronizers in their own domains. Each
# path is bounded to one period of that clock and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a register that one qualifies, so each is bounded to the
# shorter period and has no hold check.
set crossing_bound [expr {min($clk_period, $pclk_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Static test mode
if {$mode eq "layout"} {
  # test_mode is set before a test starts and held through it, so its own
  # paths are not timed. The sign-off modes hold it by case analysis.
  set_false_path -from [get_ports test_mode]
}
