# ROUTED ECO
# The last setup and hold misses are mended on extracted parasitics of the
# routed design, before fill, with the budgets read again on the routed tree.
# Hold keeps the margin of the tree's repair, under a name that the route step keeps.
source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
repair_routed_timing -setup_margin 2 -hold_margin $::env(FLOW_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
report_worst_slack -max
report_worst_slack -min
