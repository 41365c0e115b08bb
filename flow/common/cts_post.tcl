source $::env(FLOW_ROOT)/flow/common/sram_clock.tcl
source $::env(FLOW_ROOT)/flow/common/scan_reorder.tcl
source $::env(FLOW_ROOT)/flow/common/cts_repair.tcl
