source [file dirname [info script]]/geometry.tcl

set geometry [top_geometry]
set center_x [dict get $geometry center_x]
set slice_width [dict get $geometry slice_width]
set east_x [dict get $geometry east_x]

# FRAME PORT AND CLOCK
# The frame port stays within 50 um of the spine, so that the band carries it
# to the hub over its shortest run.
set frame_left [expr {$slice_width - 50.0}]
set frame_right [expr {$east_x + 50.0}]
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region top:$frame_left-$frame_right
set_io_pin_constraint -pin_names [get_ports clk] \
  -region top:[expr {$center_x - 1.0}]-[expr {$center_x + 1.0}]

# STREAMS, RESET AND TEST
# These enter at the mouth of the west channel.
set mouth_low [expr {[dict get $geometry slice_height] + 0.3}]
set mouth_high [expr {[dict get $geometry north_y] - 0.3}]
set west_ports [get_ports {rst_n s_axis_cmd_* m_axis_sts_* scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_ports -region left:$mouth_low-$mouth_high
