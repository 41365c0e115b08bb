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
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(TOP_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  TOP_PLACE_REPORT_TCL=$(CURDIR)/tools/top_place_report.tcl \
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

.PHONY: synth-top floorplan-top place-top
