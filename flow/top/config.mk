TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = zpad_top
export DESIGN_NICKNAME = zpad_top

# INPUTS
TOP_NETLIST ?= $(PROJECT_DIR)/build/top_flow/synth/zpad_top.v
SLICE_VIEWS ?= $(PROJECT_DIR)/build/slice_flow/views
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE      = $(firstword $(wildcard $(PROJECT_DIR)/constraints/zpad_top_flow.sdc) \
                                   $(PROJECT_DIR)/constraints/zpad_top_func.sdc)

# LIBRARIES
export CORNER        = WC
export ASAP7_USE_VT  = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/zpad_slice.lef
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SLICE_VIEWS)/zpad_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(SLICE_VIEWS)/zpad_slice_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(SLICE_VIEWS)/zpad_slice_slow.lib

# FLOORPLAN
# The platform assigns its track script after the design's settings.
override export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
# The die is sized from the slice abstract in the floorplan hook.
export SLICE_CHANNEL_UM  = 10
export SPINE_UM          = 60
export BAND_UM           = 20
export SRAM_PIN_CHANNEL_UM = 12
export CHANNEL_MOUTH_UM    = 60
export BAND_REACH_UM       = 100
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 3.2
export MACRO_ROWS_HALO_Y   = 1
export REMOVE_ABC_BUFFERS  = 0

# POWER GRID
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/power_layers.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PINS
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5 M7
# The 185 west pins share a 10 um channel mouth, so pins take every track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY                 = 0.65
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
# Port registers sit at their pins, and a port buffer would have no row to go
# to while the regions hold, so the port buffers come once they are released.
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/global_place_post.tcl
export DONT_BUFFER_PORTS             = 1
export PORT_BUFFER_CELL              = BUFx4_ASAP7_75t_L
export PORT_BUFFER_SKIP              = clk
export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT               = 100
# The placed design's estimates run short of the routed slews on the long
# nets across the spine, and the routed repair could not mend a net that
# ended 3% over, so the repair before routing keeps 15% in hand.
export SLEW_MARGIN                   = 15
export SKIP_REPORT_METRICS           = 1

# CLOCK TREE
# The top's SRAM clock pins join the register tree after it is built, and the
# tree reaches the slices' clock pins balanced to the insertion delay that
# their timing views give. Port budgets count from the mean clock arrival, so
# the constraints are read again once the tree stands.
export SRAM_MASTER            = fakeram_256x128
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/cts_post.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_slew 45
export SKIP_CTS_REPAIR_TIMING = 1
# The tree reaches each slice's pin from the latency of the slice's earliest
# register, so the top's registers came about 23 ps ahead of the slices' at
# both corners, and with them of the die's mean arrival. The branches that
# reach only the top's registers get a buffer at their head, of the size that
# brings the top's mean nearest the slices' at both corners, at most three in
# a row, while the gap is over 5 ps (flow/top/clock_align.tcl).
export CLOCK_ALIGN_BLOCK        = zpad_slice
export CLOCK_ALIGN_BUFFERS      = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                  BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_ALIGN_MOST         = 3
export CLOCK_ALIGN_TOLERANCE_PS = 5
export SLICE_LATENCY_DIR        = $(SLICE_VIEWS)
export FLOW_SDC               = $(SDC_FILE)
export FLOW_ROOT              = $(PROJECT_DIR)
# The top keeps 4 ps of hold in hand. Its own paths time alike flat and
# alone, and with 10 ps the shift paths between scan neighbours took over
# 5,000 hold buffers.
export HOLD_SLACK_MARGIN      = 4
# The repair on the routed design keeps 8 ps: with 4 ps it left 16 frame port
# inputs 0.6 ps short of hold at FF in sign-off's extraction, once the tree's
# repair no longer mends the inputs in full (constraints/zpad_top_cts_hold.sdc).
export FLOW_HOLD_MARGIN       = 8
export SETUP_SLACK_MARGIN     = 0
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/common/sdc_again.tcl
# The repair after global routing buffered 15,700 nets at once and left the
# route with an overflow of 124,000. The routed ECO mends timing instead, on
# extracted wires; without that repair the top routed with no marker.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
# The slices' layout comes from their own GDS. The kit's SRAM model has none,
# and stays an empty cell.
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/../results/asap7/zpad_slice/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
