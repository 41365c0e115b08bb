source $::env(FLOW_ROOT)/flow/top/release_regions.tcl
source $::env(FLOW_ROOT)/flow/common/port_buffers.tcl
