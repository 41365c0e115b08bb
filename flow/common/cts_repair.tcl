# REPAIR AFTER THE TREE
# The second round starts from budgets read again on the repaired tree.
foreach round {1 2} {
  source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
