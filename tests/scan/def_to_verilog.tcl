set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

# NETLIST
read_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
