# Module synthesis for equivalence

# Read arguments: top module, output folder, sources
set sources [lassign $argv top out]
file mkdir $out
set_thread_count 4

# Read kit cells at the slow corner
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*
  DHLx*_ASAP7* DLLx*_ASAP7*
}

# Read the module and keep its registers by name and polarity
puts "module synth: $top from [llength $sources] files"
read_rtl -top $top {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Time at the grade's period and keep the clock gates
create_clock -name clk -period 800 [get_ports clk]
set_dont_touch [get_cells -hierarchical *u_icg]

# Write the netlist and the stages that guide the check
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
puts "module synth: [llength [get_cells *]] cells, self-check [report_self_check]"
