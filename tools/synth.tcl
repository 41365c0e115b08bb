lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock buffers.
# SLVT is offered for late logic only. RVT buffers stand only for the port
# drivers of the constraints, and the SRAM view comes last.
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef

# CELLS
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# scan swap and the RTL only. SLVT flops would leak in every cycle for no gain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count 8

# REGISTERS
# Every register keeps its name and polarity, so that the equivalence check and
# the scan swap see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
# Port budgets count from the mean clock arrival at the registers, so the
# ports see no tree latency here.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
# Each stage is built for 80% of the period with the constraints' 5% derate,
# so that placement's wires and repair find room left. Built for the whole
# period, stages came out full and placement left them 130 to 180 ps short.
set_layout_estimate -figures {aim 0.80 derate 0.05}
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
