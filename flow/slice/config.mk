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

# FLOORPLAN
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
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/pin_place.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
