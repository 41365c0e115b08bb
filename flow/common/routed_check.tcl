# ROUTED DESIGN
# The final database with the flow's constraints and extraction, each corner
# that the flow times reading the same SPEF. The constraints are read again
# on the built tree, as before each repair, so that the port budgets count
# from the registers' mean clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
set out $::env(ROUTED_CHECK_DIR)
file mkdir $out

foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}

# SLACK
# A worst slack and the failing ends for each corner and side.
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {side delay} {setup max hold min} {
    report_checks -path_delay $delay -corner $name -format slack_only -digits 3 > $out/${side}_${name}.slack
    report_checks -path_delay $delay -corner $name -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 3 > $out/${side}_${name}.ends
  }
}

# DRC
drt::check_drc -output_file $out/drc.rpt
