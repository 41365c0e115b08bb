SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

# DESIGN
export DESIGN_NAME = zpad_slice
export DESIGN_NICKNAME = zpad_slice
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/zpad_slice_flow.sdc

# LIBRARIES
# LVT gives the flops and clock buffers, SLVT only what timing needs. The RVT
# buffers are read for the port drivers of the constraints alone.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# The platform assigns this list after the design's settings, so it is overridden.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R \
                          DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
export DONT_USE_CELLS

# CORNERS
# Setup is repaired at the slow corner and hold at both, so that the fast
# corner's hold misses are mended in the flow rather than found at sign-off.
# The SRAM has a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# FLOORPLAN
# The platform assigns its track script after the design's settings.
override export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export SRAM_CHANNEL_WIDTH = 12.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# POWER GRID
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# PINS
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# Pins keep a free track between them on each layer, so that the top's router
# can reach every one of them at the edge.
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/pin_place.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_SKIP = clk
export SCAN_CHAINS = 8

# CLOCK TREE
# The SRAM clock pins leave the clock net before the tree is built and join
# the register tree's nearest leaf net after it. The tree aims at 45 ps of
# slew at the slow corner, which leaves the 60 ps limit at typical in hand.
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree stands, and timing is repaired then.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 45
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export FLOW_ROOT = $(PROJECT_DIR)
# The slice keeps 10 ps of hold in hand. Flat timing reads hold between the
# slice's own registers exactly as the slice alone does, and 4 ps cut the hold
# buffers from 6.1% to 4.9% of the cells, but the top laid out on that slice
# missed setup at the frame port (runs/closure_06.rst).
export HOLD_SLACK_MARGIN = 10
export FLOW_HOLD_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/sdc_again.tcl
export SRAM_MASTER = fakeram_256x128

# FINISH
# The kit's SRAM model has no layout: the GDS keeps it as an empty cell.
export GDS_ALLOW_EMPTY = fakeram.*
