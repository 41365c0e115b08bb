# SETUP REPAIR
# The stock placement step only buffers for slew and load, so setup is repaired
# here, ahead of the clock tree, and the cells are legalized again.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
# Options of the router's own repair come from the make include, as commands
# separated by commas.
if { [info exists ::env(TOP_REPAIR_OPTIONS)] } {
  foreach command [split $::env(TOP_REPAIR_OPTIONS) ,] {
    eval $command
  }
}
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report $::env(REPORTS_DIR)/3_place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
if { [info exists ::env(TOP_PLACE_REPORT_TCL)] } {
  source $::env(TOP_PLACE_REPORT_TCL)
}
