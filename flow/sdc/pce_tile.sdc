# Bluefin-PCE tile constraints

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

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The timing views are written without port drivers, because the driver of
# the clock port would otherwise be counted into every arc of the views.
if {![info exists tile_port_drivers] || $tile_port_drivers} {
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

# Boundary budgets at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets by grade
# The 1.25 GHz grade splits each crossing at the engine's side of release
# 1.2's flat timing plus half of what is left at 800 ps.
set budgets [dict create \
  1125 {broadcast 450 stall 400 return 450} \
  1250 {broadcast 430 stall 450 return 450}]
set budget [dict get $budgets $grade]

# Index, refresh and activation broadcast
set broadcast [get_ports {idx_* ref_* act_*}]
set_input_delay {*}$outside -max [dict get $budget broadcast] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Stall and synchronized reset
set_input_delay {*}$outside -max [dict get $budget stall] [get_ports {stall rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {stall rst_n}]

# Partial-sum return
set_output_delay {*}$outside -max [dict get $budget return] [get_ports psum_data*]
set_output_delay {*}$outside -min 0 [get_ports psum_data*]

# Scan and test mode
set test_budget [expr {0.2 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Static test mode
if {$mode eq "layout"} {
  # test_mode is set before a test starts and held through it, so its own
  # paths are not timed. The sign-off modes hold it by case analysis.
  set_false_path -from [get_ports test_mode]
}
