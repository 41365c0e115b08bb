# RTL FILE LISTS
# The slice's own files, and the top's on top of them.
SLICE_RTL := $(shell cat rtl/zpad_slice.f)
TOP_RTL := $(SLICE_RTL) $(shell cat rtl/zpad_top.f)

# CONTENT STAMPS
# A stage is redone when the content of one of its inputs changes, not its
# date, since a checkout laid anew gives every file a new date. Each input has
# a stamp under build/stamps that is rewritten only when its hash changes.
STAMPS := build/stamps
stamped = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:
.SECONDARY:
.DEFAULT_GOAL := test

# FINAL LAYOUTS
# The handoff and the virus activity read both levels' final layouts and the
# slice's views from these paths, and never build them. SLICE_FINAL and
# TOP_FINAL give a layout's path without its suffix, and each file can also
# be named alone.
SLICE_FINAL ?= $(SLICE_RESULTS)/6_final
SLICE_FINAL_ODB ?= $(SLICE_FINAL).odb
SLICE_FINAL_DEF ?= $(SLICE_FINAL).def
SLICE_FINAL_GDS ?= $(SLICE_FINAL).gds
SLICE_FINAL_NETLIST ?= $(SLICE_FINAL).v
SLICE_FINAL_VIEWS ?= $(SLICE_VIEWS)
TOP_FINAL ?= $(TOP_RESULTS)/6_final
TOP_FINAL_ODB ?= $(TOP_FINAL).odb
TOP_FINAL_DEF ?= $(TOP_FINAL).def
TOP_FINAL_GDS ?= $(TOP_FINAL).gds
TOP_FINAL_NETLIST ?= $(TOP_FINAL).v

include tools/flow.mk
-include tools/top.mk
include tools/equivalence.mk
-include tools/poppy.mk
include tests/unit/slice/slice.mk
-include tools/flat.mk
-include tools/handoff.mk

# WINDOW MOVES AT THE TOP
# The cell changes at the frame port's windows are chosen in OpenROAD's timer,
# which reads port budgets as sign-off does, on the sized and routed top
# (flow/top/window_moves.tcl); the ECO stage in tools/top.mk applies them.
WINDOW_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
WINDOW_LEF = $(FLOW_HOME)/platforms/asap7/lef
window_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(WINDOW_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*))))) \
  $(WINDOW_NLDM)/fakeram_256x128.lib
# Margins in the script's reading of both corners at once. Flat timing read
# the top's own hold ends up to 1.45 ps harsher than the top alone did in run
# 07 (shift mode), so hold keeps 2 ps. A move may take another end that it
# reaches down to its guard: with guards at the margins, the ready inputs'
# shared buffers could not change, and the W channel's select copies kept
# 4.7 ps of their setup miss (runs/closure_08.rst).
TOP_WINDOW_SETUP_MARGIN ?= 1.5
TOP_WINDOW_HOLD_MARGIN ?= 2
TOP_WINDOW_SETUP_GUARD ?= 0.3
TOP_WINDOW_HOLD_GUARD ?= 0.3
# Copies stay off (flow/top/window_moves.tcl); a copy's new wires are judged
# only once routed, so it would need more in hand.
TOP_WINDOW_COPY_MARGIN ?= 3
# The ECO stage runs the moves twice: on the sized top, and on the first
# pass's routed and extracted result, where resized cells' pins and the
# router's changes move a few ends by a fraction of a picosecond.
WINDOW_MOVES_DEF ?= $(TOP_RESULTS)/5_4_sized.def
WINDOW_MOVES_EDITS ?= $(TOP_RESULTS)/5_5_window_edits.tcl
WINDOW_MOVES_COPIES ?= 0

.PHONY: window-moves-top
window-moves-top:
	test -s $(WINDOW_MOVES_DEF)
	rm -f $(WINDOW_MOVES_EDITS)
	WINDOW_DEF=$(WINDOW_MOVES_DEF) \
	WINDOW_LEFS="$(WINDOW_LEF)/asap7_tech_1x_201209.lef $(addprefix $(WINDOW_LEF)/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) $(WINDOW_LEF)/fakeram_256x128.lef $(SLICE_VIEWS)/zpad_slice.lef" \
	WINDOW_SS_LIBS="$(call window_libs,SS) $(SLICE_VIEWS)/zpad_slice_slow.lib" \
	WINDOW_FF_LIBS="$(call window_libs,FF) $(SLICE_VIEWS)/zpad_slice_fast.lib" \
	WINDOW_SDC=constraints/zpad_top_func.sdc FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	WINDOW_SETUP_MARGIN=$(TOP_WINDOW_SETUP_MARGIN) WINDOW_HOLD_MARGIN=$(TOP_WINDOW_HOLD_MARGIN) \
	WINDOW_SETUP_GUARD=$(TOP_WINDOW_SETUP_GUARD) WINDOW_HOLD_GUARD=$(TOP_WINDOW_HOLD_GUARD) \
	WINDOW_COPY_MARGIN=$(TOP_WINDOW_COPY_MARGIN) WINDOW_COPIES=$(WINDOW_MOVES_COPIES) WINDOW_EDITS=$(WINDOW_MOVES_EDITS) \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top/window_moves.tcl > $(basename $(WINDOW_MOVES_EDITS)).log 2>&1
	grep '^WINDOW: ' $(basename $(WINDOW_MOVES_EDITS)).log
	test -s $(WINDOW_MOVES_EDITS)

# SCAN CHAINS
# The chains are traced in netlists written from the final layouts, and
# shifted in the simulator through tools/poppy.mk.
SCAN_BUILD ?= build/scan_sim
SCAN_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
SCAN_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
SCAN_SLICE_LEF ?= $(SLICE_VIEWS)/zpad_slice.lef
SCAN_SLICE_NETLIST ?= $(SCAN_BUILD)/netlist/zpad_slice.v
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/netlist/zpad_top.v
SCAN_FAULT_NETLIST = $(SCAN_BUILD)/faults/zpad_slice_short.v
SCAN_ENABLE_FAULT_NETLIST = $(SCAN_BUILD)/faults/zpad_slice_enable.v
SCAN_TRACE = python3 scripts/scan_chains.py

$(SCAN_BUILD)/netlist/zpad_slice.v: $(SCAN_SLICE_DEF) tests/scan/def_to_verilog.tcl
	mkdir -p $(@D)
	DEF_FILE=$< VERILOG_FILE=$@ openroad -no_init -exit tests/scan/def_to_verilog.tcl > $(@D)/zpad_slice.log 2>&1

$(SCAN_BUILD)/netlist/zpad_top.v: $(SCAN_TOP_DEF) $(SCAN_SLICE_LEF) tests/scan/def_to_verilog.tcl
	mkdir -p $(@D)
	DEF_FILE=$< EXTRA_LEFS=$(SCAN_SLICE_LEF) VERILOG_FILE=$@ openroad -no_init -exit tests/scan/def_to_verilog.tcl > $(@D)/zpad_top.log 2>&1

$(SCAN_BUILD)/slice/chains.json: $(SCAN_SLICE_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) $< --chains 8 --rtl rtl/zpad_slice.f --json $@ | tee $(@D)/chains.log
	test -f $@

$(SCAN_BUILD)/top/chains.json: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) $< --block $(SCAN_SLICE_NETLIST) --block-chains 8 --chains 40 \
	  --rtl rtl/zpad_top.f rtl/zpad_slice.f --json $@ | tee $(@D)/chains.log
	test -f $@

$(SCAN_BUILD)/slice/scan_dut.svh: $(SCAN_BUILD)/slice/chains.json $(SCAN_SLICE_NETLIST) tests/scan/make_bench.py
	python3 tests/scan/make_bench.py $< $(SCAN_SLICE_NETLIST) --out $(@D)

$(SCAN_BUILD)/top/scan_dut.svh: $(SCAN_BUILD)/top/chains.json $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) tests/scan/make_bench.py
	python3 tests/scan/make_bench.py $< $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --out $(@D)

$(SCAN_FAULT_NETLIST): $(SCAN_SLICE_NETLIST) tests/cases/scan_faults.py scripts/scan_chains.py
	python3 tests/cases/scan_faults.py $< $@ --fault shorten --chain 3

$(SCAN_ENABLE_FAULT_NETLIST): $(SCAN_SLICE_NETLIST) tests/cases/scan_faults.py scripts/scan_chains.py
	python3 tests/cases/scan_faults.py $< $@ --fault enable

.PHONY: scan-slice scan-top scan-faults

scan-slice: scan-sim-slice

scan-top: scan-sim-top

scan-sim-faults: $(SCAN_FAULT_NETLIST)

# The tracer must fail on a shortened chain and on a tied scan enable, and
# the shift on the shortened chain, which tools/poppy.mk expects to be chain 3.
scan-faults: $(SCAN_FAULT_NETLIST) $(SCAN_ENABLE_FAULT_NETLIST) scan-sim-faults
	! $(SCAN_TRACE) $(SCAN_FAULT_NETLIST) --chains 8 --rtl rtl/zpad_slice.f > $(SCAN_BUILD)/faults/short.log
	grep ERROR $(SCAN_BUILD)/faults/short.log
	grep -q 'scan flops are on no chain' $(SCAN_BUILD)/faults/short.log
	! $(SCAN_TRACE) $(SCAN_ENABLE_FAULT_NETLIST) --chains 8 --rtl rtl/zpad_slice.f > $(SCAN_BUILD)/faults/enable.log
	grep ERROR $(SCAN_BUILD)/faults/enable.log
	grep -q 'SE pins are not on port scan_en' $(SCAN_BUILD)/faults/enable.log

# SLICE LAYOUT
.PHONY: synth-slice floorplan-slice place-slice

synth-slice: $(SLICE_NETLIST)

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.def

place-slice: $(SLICE_RESULTS)/3_place.def $(SLICE_FLOW)/slice_placed.png

.PHONY: cts-slice grt-slice route-slice final-slice

cts-slice: $(SLICE_RESULTS)/4_cts.def

grt-slice: $(SLICE_RESULTS)/5_1_grt.def

route-slice: $(SLICE_RESULTS)/5_route.def

final-slice: $(SLICE_RESULTS)/6_final.def $(SLICE_FLOW)/slice_final.png

$(SLICE_FLOW)/slice_final.png: $(SLICE_RESULTS)/6_final.def flow/common/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl

$(SLICE_FLOW)/slice_placed.png: $(SLICE_RESULTS)/3_place.def flow/common/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl

# FLOORPLAN CHECKS
.PHONY: check-floorplan-slice check-floorplan-faults

check-floorplan-slice: $(SLICE_RESULTS)/3_place.def
	openroad -python -no_splash scripts/check_floorplan.py --level slice --config flow/slice/config.mk $<
	openroad -python -no_splash scripts/measure_layout.py $< --max-slvt 32

check-floorplan-faults: $(SLICE_RESULTS)/3_place.def
	python3 tests/cases/floorplan_faults.py $< flow/slice/config.mk $(SLICE_FLOW)/faults

# The top's utilization and SLVT share, with the slice's abstract.
.PHONY: measure-top

measure-top:
	openroad -python -no_splash scripts/measure_layout.py $(TOP_RESULTS)/3_place.def $(SLICE_VIEWS)/zpad_slice.lef --max-slvt 32

# Utilization, SLVT share and channels of the final layouts.
.PHONY: measure-final

measure-final:
	openroad -python -no_splash scripts/measure_layout.py $(SLICE_RESULTS)/6_final.def --max-slvt 32
	openroad -python -no_splash scripts/measure_layout.py $(TOP_RESULTS)/6_final.def $(SLICE_VIEWS)/zpad_slice.lef --max-slvt 32
	python3 scripts/measure_channels.py $(TOP_RESULTS)/6_final.def --lef $(SLICE_VIEWS)/zpad_slice.lef

# EQUIVALENCE
.PHONY: equiv-slice equiv-slice-fault equiv-top equiv-top-fault

equiv-slice: $(EQ_SLICE)/equivalent

equiv-slice-fault: $(EQ_SLICE_FAULT)/not_equivalent

equiv-top: $(EQ_TOP)/equivalent

equiv-top-fault: $(EQ_TOP_FAULT)/not_equivalent

# MODELS
# The protocol models run outside CI: the larger one takes about a minute.
MODEL_BUILD := build/model

.PHONY: model model-test

model: $(MODEL_BUILD)/murphi/zpad_cache_messages.pass $(MODEL_BUILD)/murphi/zpad_cache_pipeline.pass
	python3 model/zpad_throughput.py --size workload
	python3 model/zpad_throughput.py --size full

$(MODEL_BUILD)/murphi/%.pass: model/murphi/%.m
	mkdir -p $(@D)
	rumur --deadlock-detection stuttering -o $(@D)/$*.c $<
	gcc -O2 -mcx16 -o $(@D)/$* $(@D)/$*.c -lpthread
	$(@D)/$* --threads 2 > $(@D)/$*.log
	touch $@

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

# STATIC DROP PATHS
# The worst and a typical pin of each rail of a drop analysis, with the drop
# along the path that feeds each. IR_RUN is a sign-off run's folder, with
# ir/, layout/final.def and power/instances.tsv.
IR_RUN ?=
IR_SUPPLY ?= 0.7
IR_SOURCES ?= signoff/zpad_slice_sources.toml
IR_PATH_OUT ?= build/ir_path
IR_PATH_OPTIONS ?=

.PHONY: ir-path ir-path-test

ir-path:
	@test -n "$(IR_RUN)" || { echo "give IR_RUN, the folder of a sign-off run"; exit 1; }
	mkdir -p $(IR_PATH_OUT)
	for net in VDD VSS; do \
	  python3 scripts/ir_path.py $(IR_RUN)/ir/$$net.voltage.csv $(IR_RUN)/ir/$$net.current.csv \
	    $(IR_RUN)/layout/final.def --supply $(IR_SUPPLY) --sources $(IR_SOURCES) \
	    --instances $(IR_RUN)/power/instances.tsv --json $(IR_PATH_OUT)/$$net.json $(IR_PATH_OPTIONS) \
	    > $(IR_PATH_OUT)/$$net.txt; status=$$?; cat $(IR_PATH_OUT)/$$net.txt; test $$status -eq 0 || exit 1; \
	done

ir-path-test:
	python3 -m pytest -q -p no:cacheprovider tests/ir_path

# FOOTPRINT PROOF
# The footprint's row groups stay below 512 under every legal configuration.
# The fault task allows N up to 2047 and must find a group above.
FORMAL_BUILD := build/formal

.PHONY: formal-footprint formal-footprint-fault

formal-footprint:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/footprint_prove footprint_groups.sby prove

formal-footprint-fault:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && ! sby -f -d $(CURDIR)/$(FORMAL_BUILD)/footprint_fault footprint_groups.sby fault
	grep -q 'Assert failed' $(FORMAL_BUILD)/footprint_fault/logfile.txt

# The run walker's surviving mutant (the PLANE match inverted in the logic of
# interior_end) against the RTL: equal at every output for every legal
# configuration, by k-induction; the fault allows a 16-sample face with no
# guard, where the mutant's stale value reaches an output.
.PHONY: formal-walker-plane formal-walker-plane-fault

$(FORMAL_BUILD)/zpad_run_walker_plane_mutant.sv: rtl/zpad_run_walker.sv tests/formal/walker_plane_mutant.py
	mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/walker_plane_mutant.py rtl/zpad_run_walker.sv $@

formal-walker-plane: $(FORMAL_BUILD)/zpad_run_walker_plane_mutant.sv
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/walker_plane_prove walker_plane.sby prove

formal-walker-plane-fault: $(FORMAL_BUILD)/zpad_run_walker_plane_mutant.sv
	cd tests/formal && ! sby -f -d $(CURDIR)/$(FORMAL_BUILD)/walker_plane_fault walker_plane.sby fault
	grep -q 'failed assertion' $(FORMAL_BUILD)/walker_plane_fault/logfile.txt

# The write combiner's surviving mutant (written_valid[1] held at 0 in slot
# 30's term): port 1 records only rows from odd slots, proved by k-induction
# from any state with every input free; the fault claims the same of port 0,
# whose rows come from even slots.
.PHONY: formal-combiner-written formal-combiner-written-fault

formal-combiner-written:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/combiner_written_prove combiner_written.sby prove

formal-combiner-written-fault:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && ! sby -f -d $(CURDIR)/$(FORMAL_BUILD)/combiner_written_fault combiner_written.sby fault
	grep -q 'failed assertion' $(FORMAL_BUILD)/combiner_written_fault/logfile.txt

# The lane sequencer's surviving mutant (column's reset removed) against the
# RTL from the same start, by k-induction with every input free. After reset,
# every output but sample_column, sample_first and sample_x[3:0] is equal at
# every cycle, and those three are equal while sample_valid is set. The fault
# claims sample_column equal while sample_valid is low as well. The .sby file
# finds the mutant through FORMAL_BUILD in the environment.
.PHONY: formal-sequencer-column formal-sequencer-column-fault

$(FORMAL_BUILD)/zpad_lane_sequencer_column_mutant.sv: rtl/zpad_lane_sequencer.sv tests/formal/sequencer_column_mutant.py
	mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/sequencer_column_mutant.py rtl/zpad_lane_sequencer.sv $@

formal-sequencer-column: $(FORMAL_BUILD)/zpad_lane_sequencer_column_mutant.sv
	cd tests/formal && FORMAL_BUILD=$(CURDIR)/$(FORMAL_BUILD) sby -f -d $(CURDIR)/$(FORMAL_BUILD)/sequencer_column_prove sequencer_column.sby prove

formal-sequencer-column-fault: $(FORMAL_BUILD)/zpad_lane_sequencer_column_mutant.sv
	cd tests/formal && ! FORMAL_BUILD=$(CURDIR)/$(FORMAL_BUILD) sby -f -d $(CURDIR)/$(FORMAL_BUILD)/sequencer_column_fault sequencer_column.sby fault
	grep -q 'failed assertion' $(FORMAL_BUILD)/sequencer_column_fault/logfile.txt

# The clock pin's insertion delay in the timing views of both levels, for a
# rising edge at a 20 ps transition (the slice's from make views-slice, the
# top's from make handoff).
CLOCK_VIEWS = $(foreach level,zpad_slice zpad_top,$(foreach pair,SS:slow TT:typical FF:fast, \
  $(level):$(firstword $(subst :, ,$(pair))):$(if $(filter zpad_slice,$(level)),$(SLICE_FINAL_VIEWS),build/handoff/zpad_top)/$(level)_$(lastword $(subst :, ,$(pair))).lib))

.PHONY: clock-insertion

clock-insertion:
	python3 scripts/clock_insertion.py $(CLOCK_VIEWS)

# UNIT BENCHES
DATAPATH_UNITS := coefficient_table tap_fold align filter reciprocal projection
datapath_rtl = $(if $(filter tap_fold,$1),rtl/zpad_tap_fold.sv rtl/zpad_coefficient_table.sv,$(if $(filter projection,$1),rtl/zpad_projection.sv rtl/zpad_reciprocal.sv,rtl/zpad_$1.sv))

.PHONY: unit-datapath unit-datapath-vectors unit-top

unit-datapath: $(DATAPATH_UNITS:%=unit-datapath-%)

unit-datapath-%:
	mkdir -p build/unit
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 2 --x-assign unique --x-initial unique \
	  --top-module zpad_$*_tb -Mdir build/unit/$* -o tb $(call datapath_rtl,$*) tests/unit/datapath/zpad_$*_tb.sv > build/unit_$*.log 2>&1
	build/unit/$*/tb +verilator+rand+reset+2

unit-datapath-vectors:
	python3 tests/unit/datapath/gen_vectors.py --out build/unit/cases
	diff -r build/unit/cases tests/cases/datapath

UNIT_TOP_RUNS := basic malformed stall reset

unit-top:
	mkdir -p build/unit_top
	verilator --binary --timing --assert -Wno-fatal -j 2 -f tests/unit/top/files.f --top-module top_unit_tb \
	  -Mdir build/unit_top -o tb > build/unit_top.log 2>&1
	for run in $(UNIT_TOP_RUNS); do build/unit_top/tb +test=$$run | grep -q '^BENCH PASS' || exit 1; done

# SIGN-OFF RUNS
# Each partial run gets its own folder, since a run empties its folder first.
SIGNOFF_JOBS ?= 4

.PHONY: bench-slice bench-top early-slice early-top

bench-slice:
	signoff run signoff/zpad_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/zpad_slice.bench

bench-top:
	signoff run signoff/zpad_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/zpad_top.bench

early-slice: $(SLICE_RESULTS)/3_place.def
	signoff run signoff/zpad_slice.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/zpad_slice.early

early-top:
	signoff run signoff/zpad_top.toml --early $(TOP_RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/zpad_top.early

# TEST
# Every step runs even when an earlier one fails, and the count closes the run.
TEST_STEPS := model-test ir-path-test formal-footprint formal-footprint-fault formal-walker-plane formal-walker-plane-fault formal-combiner-written formal-combiner-written-fault formal-sequencer-column formal-sequencer-column-fault unit-datapath slice-unit unit-top bench-slice bench-top bench-sim-faults \
              place-slice check-floorplan-slice check-floorplan-faults early-slice final-slice routed-check-slice \
              views-slice equiv-slice synth-top floorplan-top place-top check-floorplan-top measure-top \
              early-top cts-top grt-top route-top eco-top eco-window-top final-top routed-check-top equiv-top measure-final \
              scan-slice scan-faults flat-spef-cases routed-check-faults

.PHONY: test flat-spef-cases routed-check-faults

# The stitcher of the flat check's parasitics, on a small top and block of its own.
flat-spef-cases:
	python3 tests/cases/flat_spef_cases.py

# The routed check on reports of its own with misses, listed misses and faults.
routed-check-faults:
	python3 tests/cases/routed_check_faults.py


test:
	@passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Both levels from a clean checkout to GDS, the routed ECO stage included, the
# sign-off command on the slice and then on the top (whose levels check reads
# the slice's verdict), and the project's own checks on the same layouts:
# flat timing in both modes at both corners, the scan shift of every chain,
# the four-state run, the floorplan, utilization, channel and SLVT figures.
SIGNOFF_STEPS := final-slice routed-check-slice views-slice signoff-slice \
                 synth-top floorplan-top place-top cts-top grt-top route-top eco-top eco-window-top final-top routed-check-top signoff-top \
                 flat-timing flat-spef-identity scan-slice scan-top xcheck check-floorplan-slice check-floorplan-top \
                 measure-final

.PHONY: signoff signoff-slice signoff-top

# Only a verdict of PASS passes the step; OPEN (every miss pending) fails it.
# SIGNOFF_FLAGS=--release runs the release bars too, where nothing may be
# open; such a run compares its figures with runs/signoff.csv and can't
# write it, so it runs without --record.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
signoff-slice: views-slice
	mkdir -p build/signoff
	signoff run signoff/zpad_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) | tee build/signoff/zpad_slice.log
	grep -q '^SIGNOFF PASS' build/signoff/zpad_slice.log

signoff-top:
	mkdir -p build/signoff
	signoff run signoff/zpad_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) | tee build/signoff/zpad_top.log
	grep -q '^SIGNOFF PASS' build/signoff/zpad_top.log

signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
