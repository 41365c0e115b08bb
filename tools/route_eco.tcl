# ROUTED ECO
# The last setup and hold misses are mended on extracted parasitics of the
# routed design, before fill, with the budgets read again on the routed tree.
# Hold keeps the margin of the tree's repair, under a name that the route step keeps.
source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
# The route step sets no dont-use list, so without this the repair takes any
# cell of the loaded libraries (at the top, 1,392 RVT buffers).
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 2 -hold_margin $::env(FLOW_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
report_worst_slack -max
report_worst_slack -min
