# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival at the registers, which each
# repair of the tree or its loads moves a little. The constraints are read
# again before each repair, so that the budgets follow the tree. The flow has
# unset its SDC by now, so the path comes under a name of the design's own,
# and the constraints name their files from the project's root.
estimate_parasitics -placement
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLOW_ROOT)
source $::env(FLOW_SDC)
# The repair after the tree may read a file of its own on top.
if { [info exists ::env(FLOW_HOLD_SDC)] && $::env(FLOW_HOLD_SDC) ne "" } {
  source $::env(FLOW_HOLD_SDC)
}
cd $here
set_propagated_clock [all_clocks]
