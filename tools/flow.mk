GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 8

# SYNTHESIS
SLICE_RTL ?= $(wildcard rtl/*.sv)
SLICE_SYNTH = build/synth/zpad_slice
SLICE_NETLIST = $(SLICE_SYNTH)/zpad_slice.v

$(SLICE_NETLIST): $(call stamped,$(SLICE_RTL) constraints/zpad_slice_func.sdc tools/synth.tcl)
	mkdir -p $(SLICE_SYNTH)
	$(GATESYN) --run-record $(SLICE_SYNTH)/run.json tools/synth.tcl zpad_slice $(SLICE_SYNTH) \
	  constraints/zpad_slice_func.sdc $(SLICE_RTL) > $(SLICE_SYNTH)/synth.log 2>&1
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SLICE_SYNTH)/synth.log

# LAYOUT
# The stock flow runs on the router's own binary. The netlist and its
# constraints are handed in as the results of synthesis, so make never reruns
# that step.
SLICE_FLOW = build/slice_flow
SLICE_RESULTS = $(SLICE_FLOW)/results/asap7/zpad_slice/base
# The repair aims at the sign-off timing, and prices area low enough that it
# goes on past its default stop (RSZ-9933) and closes every reachable end.
PNR_SETTINGS = PNR_AIM=1 PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1 \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_eco.tcl
SLICE_ORFS = env $(PNR_SETTINGS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_FLOW) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.sdc
ODB_TO_DEF = $(LAYPNR) -threads $(THREADS) -exit $(CURDIR)/flow/common/write_def.tcl

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(call stamped,constraints/zpad_slice_flow.sdc constraints/zpad_slice_func.sdc)
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.*
	cp $(SLICE_NETLIST) $@
	cp constraints/zpad_slice_flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/2_floorplan.def: $(SLICE_RESULTS)/1_2_yosys.v $(call stamped,flow/slice/config.mk flow/common/tracks.tcl \
  flow/slice/macro_place.tcl flow/slice/pdn.tcl flow/slice/scan_swap.tcl)
	rm -f $(SLICE_RESULTS)/2_* $(SLICE_RESULTS)/3_*
	$(SLICE_ORFS) floorplan
	ODB_FILE=$(SLICE_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(ODB_TO_DEF)

$(SLICE_RESULTS)/3_place.def: $(SLICE_RESULTS)/2_floorplan.def $(call stamped,flow/slice/pin_place.tcl flow/slice/scan_stitch.tcl \
  flow/common/port_buffers.tcl)
	rm -f $(SLICE_RESULTS)/3_* $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS) place place_repair_timing
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb DEF_FILE=$@ $(ODB_TO_DEF)

# Each stage after placement keeps its database and a DEF of it, and is redone
# only when its own inputs change.
$(SLICE_RESULTS)/4_cts.def: $(SLICE_RESULTS)/3_place.def $(call stamped,flow/common/cts_pre.tcl flow/common/cut_resistance.tcl flow/common/scan_reorder.tcl \
  flow/common/cts_post.tcl flow/common/sram_clock.tcl flow/common/cts_repair.tcl flow/common/sdc_again.tcl)
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS) -o $(CURDIR)/$(SLICE_RESULTS)/3_place.odb -o $(CURDIR)/$(SLICE_RESULTS)/3_place.sdc cts
	ODB_FILE=$(SLICE_RESULTS)/4_cts.odb DEF_FILE=$@ $(ODB_TO_DEF)

$(SLICE_RESULTS)/5_1_grt.def: $(SLICE_RESULTS)/4_cts.def
	rm -f $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS) -o $(CURDIR)/$(SLICE_RESULTS)/4_cts.odb -o $(CURDIR)/$(SLICE_RESULTS)/4_cts.sdc grt
	ODB_FILE=$(SLICE_RESULTS)/5_1_grt.odb DEF_FILE=$@ $(ODB_TO_DEF)

$(SLICE_RESULTS)/5_route.def: $(SLICE_RESULTS)/5_1_grt.def $(call stamped,tools/route_eco.tcl)
	rm -f $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route.* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS) -o $(CURDIR)/$(SLICE_RESULTS)/5_1_grt.odb -o $(CURDIR)/$(SLICE_RESULTS)/5_1_grt.sdc route
	ODB_FILE=$(SLICE_RESULTS)/5_route.odb DEF_FILE=$@ $(ODB_TO_DEF)

$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.def
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS) -o $(CURDIR)/$(SLICE_RESULTS)/5_route.odb -o $(CURDIR)/$(SLICE_RESULTS)/5_route.sdc finish
	test -s $(SLICE_RESULTS)/6_final.gds

# ROUTED CHECK
# Worst slack at each corner that the flow times and the router's DRC markers
# on the final database, against signoff/pending.
SLICE_ROUTED_CHECK = build/routed_check/slice

.PHONY: routed-check-slice
routed-check-slice: $(SLICE_RESULTS)/6_final.def
	rm -rf $(SLICE_ROUTED_CHECK) && mkdir -p build
	$(SLICE_ORFS) ROUTED_CHECK_DIR=$(CURDIR)/$(SLICE_ROUTED_CHECK) RUN_SCRIPT=$(CURDIR)/flow/common/routed_check.tcl \
	  RUN_LOG_NAME_STEM=routed_check run > build/routed_check_slice.log 2>&1
	python3 scripts/routed_check.py slice $(SLICE_ROUTED_CHECK) --corners slow fast

# SLICE VIEWS
# Each corner's timing view is written in a session of its own, since a second
# corner in memory gives every view the slow clock-to-output. The abstract
# comes with the slow view.
SLICE_VIEWS = $(SLICE_FLOW)/views
SLICE_VIEW_SOURCE = $(SLICE_RESULTS)/6_final.odb
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/zpad_slice,.lef _slow.lib _typical.lib _fast.lib \
  _slow.latency _typical.latency _fast.latency)
WRITE_SLICE_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB_FILE=$(SLICE_VIEW_SOURCE) \
  VIEW_SDC=constraints/zpad_slice_views.sdc VIEWS_DIR=$(SLICE_VIEWS) \
  $(LAYPNR) -threads $(THREADS) -exit flow/slice/write_views.tcl

.PHONY: views-slice
views-slice: $(SLICE_VIEW_FILES)

$(SLICE_VIEW_FILES) &: $(SLICE_RESULTS)/6_final.def $(call stamped,constraints/zpad_slice_views.sdc flow/slice/write_views.tcl)
	mkdir -p $(SLICE_VIEWS)
	VIEW_CORNER=SS VIEW_NAME=slow WRITE_LEF=1 $(WRITE_SLICE_VIEW) > $(SLICE_VIEWS)/slow.log 2>&1
	VIEW_CORNER=TT VIEW_NAME=typical WRITE_LEF=0 $(WRITE_SLICE_VIEW) > $(SLICE_VIEWS)/typical.log 2>&1
	VIEW_CORNER=FF VIEW_NAME=fast WRITE_LEF=0 $(WRITE_SLICE_VIEW) > $(SLICE_VIEWS)/fast.log 2>&1
