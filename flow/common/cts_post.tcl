# A top whose hardened blocks' registers come after its own brings its own to
# their mean first (flow/top/clock_align.tcl).
if { [info exists ::env(CLOCK_ALIGN_BLOCK)] && $::env(CLOCK_ALIGN_BLOCK) ne "" } {
  source $::env(FLOW_ROOT)/flow/top/clock_align.tcl
}
source $::env(FLOW_ROOT)/flow/common/sram_clock.tcl
source $::env(FLOW_ROOT)/flow/common/scan_reorder.tcl
source $::env(FLOW_ROOT)/flow/common/cts_repair.tcl
