# TOP LEVEL LAYOUT
LAYPNR      ?= /usr/local/bin/laypnr
GATESYN     ?= gatesyn
TOP_THREADS ?= 8
TOP_BUILD   ?= $(CURDIR)/build/top_flow
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/zpad_top/base
TOP_NETLIST ?= $(TOP_BUILD)/synth/zpad_top.v
TOP_RTL     ?= $(wildcard rtl/*.sv)
SLICE_VIEWS ?= $(CURDIR)/build/slice_flow/views

# SYNTHESIS
# The slice is a hardened block and stays an instance of its abstract.
synth-top:
	mkdir -p $(TOP_BUILD)/synth
	$(GATESYN) --run-record $(TOP_BUILD)/synth/run.json tools/synth.tcl zpad_top $(TOP_BUILD)/synth \
	  constraints/zpad_top_func.sdc -blackbox zpad_slice $(TOP_RTL) > $(TOP_BUILD)/synth/synth.log 2>&1
	grep -E 'FLOW-04[0-6]|PROOF-001' $(TOP_BUILD)/synth/synth.log

# LAYOUT
# The platform resets DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin, and RVT is read only for the SDC's port driver.
# The slice chains' scan ports miss their functional budget across the die,
# and the repair stops at the worst end by default, so it is told to close
# every end within reach, at high effort.
TOP_REPAIR_OPTIONS ?= set_opt_config -close_reachable 1, set_effort high
# The router aims at sign-off timing and mends the last misses on the routed
# design.
TOP_PNR_SETTINGS ?= PNR_AIM=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_eco.tcl
TOP_ORFS = env $(TOP_PNR_SETTINGS) $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  TOP_PLACE_REPORT_TCL=$(CURDIR)/tools/top_place_report.tcl \
  TOP_REPAIR_OPTIONS='$(TOP_REPAIR_OPTIONS)' \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R'
TOP_TO_DEF = $(LAYPNR) -threads $(TOP_THREADS) -exit $(CURDIR)/flow/common/write_def.tcl

floorplan-top:
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(firstword $(wildcard constraints/zpad_top_flow.sdc) constraints/zpad_top_func.sdc) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$(TOP_RESULTS)/2_floorplan.def $(TOP_TO_DEF)

place-top:
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-place
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_RESULTS)/3_place.def $(TOP_TO_DEF)

# Each stage after placement starts from the saved database of the one before.
cts-top:
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	FLOW_HOLD_SDC=$(CURDIR)/constraints/zpad_top_cts_hold.sdc $(TOP_ORFS) -o $(TOP_RESULTS)/3_place.odb -o $(TOP_RESULTS)/3_place.sdc cts
	ODB_FILE=$(TOP_RESULTS)/4_cts.odb DEF_FILE=$(TOP_RESULTS)/4_cts.def $(TOP_TO_DEF)

grt-top:
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc grt
	ODB_FILE=$(TOP_RESULTS)/5_1_grt.odb DEF_FILE=$(TOP_RESULTS)/5_1_grt.def $(TOP_TO_DEF)

route-top:
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/6_*
	FLOW_HOLD_SDC=$(CURDIR)/constraints/zpad_top_route_hold.sdc $(TOP_ORFS) -o $(TOP_RESULTS)/5_1_grt.odb -o $(TOP_RESULTS)/5_1_grt.sdc route
	ODB_FILE=$(TOP_RESULTS)/5_route.odb DEF_FILE=$(TOP_RESULTS)/5_route.def $(TOP_TO_DEF)

# The sizing ECO starts from the router's database each time it runs, and
# writes the one that the last stage reads.
TOP_ECO_MARGIN ?= 8
TOP_ECO_HOLD_MARGIN ?= 3
# Output ports fed from a slice, in laypnr's reading of port budgets (tools/top_eco.tcl).
TOP_ECO_PORT_MARGIN ?= 0
eco-top:
	rm -f $(TOP_RESULTS)/6_*
	test -f $(TOP_RESULTS)/5_route_pre_eco.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	TOP_ECO_INPUT=5_route_pre_eco.odb TOP_ECO_MARGIN=$(TOP_ECO_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_PORT_MARGIN=$(TOP_ECO_PORT_MARGIN) $(TOP_ORFS) \
	  RUN_SCRIPT=$(CURDIR)/tools/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	grep -q '^ECO: follow_edits' $(TOP_BUILD)/logs/asap7/zpad_top/base/5_4_eco.log
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_sized.odb
	ODB_FILE=$(TOP_RESULTS)/5_4_sized.odb DEF_FILE=$(TOP_RESULTS)/5_4_sized.def $(TOP_TO_DEF)

# The window ECO starts from the sizing ECO's database each time. Its first
# pass applies the moves chosen on that database, and its second those chosen
# on the first pass's routed and extracted result; the second writes the
# database that the last stage reads.
eco-window-top:
	rm -f $(TOP_RESULTS)/6_* $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.def $(TOP_RESULTS)/5_5_* $(TOP_RESULTS)/5_6_*
	$(MAKE) --no-print-directory window-moves-top
	TOP_WINDOW_INPUT=5_4_sized.odb TOP_WINDOW_EDITS=$(TOP_RESULTS)/5_5_window_edits.tcl $(TOP_ORFS) \
	  RUN_SCRIPT=$(CURDIR)/tools/top_window_eco.tcl RUN_LOG_NAME_STEM=5_5_window run
	grep '^WINDOW ECO: ' $(TOP_BUILD)/logs/asap7/zpad_top/base/5_5_window.log
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_window.odb
	ODB_FILE=$(TOP_RESULTS)/5_5_window.odb DEF_FILE=$(TOP_RESULTS)/5_5_window.def $(TOP_TO_DEF)
	$(MAKE) --no-print-directory window-moves-top WINDOW_MOVES_DEF=$(TOP_RESULTS)/5_5_window.def \
	  WINDOW_MOVES_EDITS=$(TOP_RESULTS)/5_6_window_edits.tcl
	TOP_WINDOW_INPUT=5_5_window.odb TOP_WINDOW_EDITS=$(TOP_RESULTS)/5_6_window_edits.tcl $(TOP_ORFS) \
	  RUN_SCRIPT=$(CURDIR)/tools/top_window_eco.tcl RUN_LOG_NAME_STEM=5_6_window run
	grep '^WINDOW ECO: ' $(TOP_BUILD)/logs/asap7/zpad_top/base/5_6_window.log
	ODB_FILE=$(TOP_RESULTS)/5_route.odb DEF_FILE=$(TOP_RESULTS)/5_route.def $(TOP_TO_DEF)

final-top:
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) -o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc finish
	test -s $(TOP_RESULTS)/6_final.gds

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top eco-window-top final-top

# ROUTED CHECK
TOP_ROUTED_CHECK = build/routed_check/top

.PHONY: routed-check-top
routed-check-top:
	rm -rf $(TOP_ROUTED_CHECK) && mkdir -p build
	$(TOP_ORFS) ROUTED_CHECK_DIR=$(CURDIR)/$(TOP_ROUTED_CHECK) RUN_SCRIPT=$(CURDIR)/flow/common/routed_check.tcl \
	  RUN_LOG_NAME_STEM=routed_check run > build/routed_check_top.log 2>&1
	python3 scripts/routed_check.py top $(TOP_ROUTED_CHECK) --corners slow fast

# CHECKS AND VIEWS OF THE PLACED TOP
TOP_PLACED_DEF = $(TOP_RESULTS)/3_place.def
TOP_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TOP_MACRO_LEFS = $(SLICE_VIEWS)/zpad_slice.lef $(TOP_LEF_DIR)/fakeram_256x128.lef
TOP_IMAGE_LEFS = $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(TOP_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_MACRO_LEFS)

.PHONY: check-floorplan-top image-top power-sources-top

check-floorplan-top:
	python3 scripts/check_floorplan_top.py $(TOP_PLACED_DEF) $(addprefix --lef ,$(TOP_MACRO_LEFS)) --config flow/top/config.mk
	python3 scripts/measure_channels.py $(TOP_PLACED_DEF) --lef $(SLICE_VIEWS)/zpad_slice.lef

image-top:
	IMAGE_LEFS='$(TOP_IMAGE_LEFS)' IMAGE_DEF=$(TOP_RESULTS)/6_final.def IMAGE_PNG=$(TOP_BUILD)/top_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl

# The supply sources of both levels' drop analysis are committed, and are
# written again from each placed top.
power-sources-top:
	python3 scripts/bump_sources.py top $(TOP_PLACED_DEF) --output signoff/zpad_top_bumps.toml
	python3 scripts/bump_sources.py slice $(TOP_PLACED_DEF) --lef $(SLICE_VIEWS)/zpad_slice.lef \
	  --instance u_slice0 --output signoff/zpad_slice_sources.toml
