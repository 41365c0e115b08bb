set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $lef_dir/$lef
}
read_def [file normalize $::env(DEF_FILE)]

save_image -width 1600 [file normalize $::env(IMAGE_FILE)]
