# FOUR-STATE SIMULATION
# The top-level testbench runs from unknown registers, and its unknown-value
# checks fail on any control output that is X or Z after reset.
POPPY        ?= poppy
XCHECK_BUILD ?= build/xcheck
XCHECK_MODELS = sim/fakeram_256x128.sv sim/icg_cells.sv

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(POPPY) sim --cache $(XCHECK_BUILD)/cache --threads 2 --build-threads 2 --timescale 1ns/1ps \
	  --top zpad_tb --seed 1 $(TOP_RTL) $(XCHECK_MODELS) -f tb/zpad_tb.f \
	  +test=xcheck +period_ns=0.6734 > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  || (tail -n 20 $(XCHECK_BUILD)/xcheck.log; exit 1)
	grep -q '^BENCH PASS' $(XCHECK_BUILD)/xcheck.log

# TOP-LEVEL TESTBENCH
# The runs of the top-level testbench on the RTL in BENCH_RTL_DIR, which may be a
# changed copy under build/ (a mutant made by hand, say). A run passes only with
# BENCH PASS in its log, and every run is tried before the target fails.
BENCH_RTL_DIR ?= rtl
BENCH_RUNS    ?= workload virus reset random_start axi_errors backpressure commands corners stale \
                 tables aw_after_w pad_pair
BENCH_BUILD   ?= build/bench_sim/$(subst /,_,$(BENCH_RTL_DIR))
BENCH_POPPY    = $(POPPY) sim --cache $(BENCH_BUILD)/cache --threads 2 --build-threads 4 --timescale 1ns/1ps \
  --top zpad_tb --seed 1 $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(TOP_RTL)) $(XCHECK_MODELS) -f tb/zpad_tb.f

.PHONY: bench-sim bench-sim-faults

bench-sim:
	mkdir -p $(BENCH_BUILD)
	@failed=""; for run in $(BENCH_RUNS); do \
	  $(BENCH_POPPY) +test=$$run +period_ns=0.6734 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_BUILD)/$$run.log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL"; grep -m 5 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

# The virus must fail its rate bounds with reads answered after the workload's 40
# to 120 cycles.
bench-sim-faults:
	mkdir -p $(BENCH_BUILD)
	! $(BENCH_POPPY) +test=virus +read_delay_min=40 +read_delay_max=120 +period_ns=0.6734 \
	  > $(BENCH_BUILD)/virus_slow_reads.log 2>&1
	grep -E '^(FIGURE virus|BENCH FAIL)' $(BENCH_BUILD)/virus_slow_reads.log
	grep -q '^BENCH FAIL .* virus .* below its bound' $(BENCH_BUILD)/virus_slow_reads.log

# SCAN SHIFT SIMULATION
# The netlists run with the kit's cell models as tests/scan/make_bench.py
# rewrites them, and with the project's SRAM and clock gate models. The fault
# case must fail, on its shortened chain alone.
SCAN_BUILD ?= build/scan_sim
SCAN_SEED  ?= 1
SCAN_MODELS = sim/fakeram_256x128.sv sim/icg_cells.sv
SCAN_POPPY  = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
  --top scan_shift_tb --seed $(SCAN_SEED)

.PHONY: scan-sim-slice scan-sim-top scan-sim-faults

scan-sim-slice: $(SCAN_BUILD)/slice/scan_dut.svh
	$(SCAN_POPPY) --cache $(SCAN_BUILD)/slice/cache +incdir+$(SCAN_BUILD)/slice $(SCAN_BUILD)/slice/cells.v \
	  $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_BUILD)/slice/sim.log 2>&1 \
	  || (tail -n 20 $(SCAN_BUILD)/slice/sim.log; exit 1)
	grep -E '^(chain|SCAN)' $(SCAN_BUILD)/slice/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/slice/sim.log

scan-sim-top: $(SCAN_BUILD)/top/scan_dut.svh
	$(SCAN_POPPY) --cache $(SCAN_BUILD)/top/cache +incdir+$(SCAN_BUILD)/top $(SCAN_BUILD)/top/cells.v \
	  $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_BUILD)/top/sim.log 2>&1 \
	  || (tail -n 20 $(SCAN_BUILD)/top/sim.log; exit 1)
	grep -E '^(chain|SCAN)' $(SCAN_BUILD)/top/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/top/sim.log

scan-sim-faults: $(SCAN_BUILD)/slice/scan_dut.svh
	mkdir -p $(SCAN_BUILD)/faults
	! $(SCAN_POPPY) --cache $(SCAN_BUILD)/faults/cache +incdir+$(SCAN_BUILD)/slice $(SCAN_BUILD)/slice/cells.v \
	  $(SCAN_MODELS) $(SCAN_FAULT_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_BUILD)/faults/sim.log 2>&1
	grep '^chain ' $(SCAN_BUILD)/faults/sim.log
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(SCAN_BUILD)/faults/sim.log
	grep -Eq '^chain  3 .* [1-9][0-9]* mismatches' $(SCAN_BUILD)/faults/sim.log

# POWER VIRUS ACTIVITY
# Each level's activity comes from a run of its own, since a whole gate-level
# die, the top and four slice netlists, took over 9 GB to build. The top's run
# has the top's netlist around the slices' RTL, and the slice's run has the
# slice netlist in one instance of the top's RTL. That netlist is renamed in
# copies of it and of the top's RTL, so that the RTL slices can stand beside
# it. Counting the activity takes a run from under a minute to about twenty,
# and the activity is kept only from a run that passes.
VIRUS_BUILD          ?= build/virus
VIRUS_TOP_NETLIST    ?= $(TOP_FINAL_NETLIST)
VIRUS_SLICE_NETLIST  ?= $(SLICE_FINAL_NETLIST)
VIRUS_SLICE_INSTANCE ?= u_slice0
VIRUS_MODELS          = sim/fakeram_256x128.sv sim/icg_cells.sv
VIRUS_BENCH           = tb/zpad_tb.f $(shell cat tb/zpad_tb.f)
VIRUS_POPPY           = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
  --top zpad_tb --seed 1 +test=virus +period_ns=0.6734

.PHONY: virus

virus: $(VIRUS_BUILD)/zpad_top.saif $(VIRUS_BUILD)/zpad_slice.saif

$(VIRUS_BUILD)/top/cells.v: $(call stamped,$(VIRUS_TOP_NETLIST) scripts/cell_models.py tests/scan/make_bench.py)
	python3 scripts/cell_models.py $(VIRUS_TOP_NETLIST) --out $@

$(VIRUS_BUILD)/zpad_top.saif: $(VIRUS_BUILD)/top/cells.v $(call stamped,$(VIRUS_TOP_NETLIST) $(SLICE_RTL) $(VIRUS_MODELS) $(VIRUS_BENCH))
	rm -f $@ $(VIRUS_BUILD)/top/virus.saif
	$(VIRUS_POPPY) --cache $(VIRUS_BUILD)/top/cache $(VIRUS_BUILD)/top/cells.v $(VIRUS_MODELS) $(SLICE_RTL) \
	  $(VIRUS_TOP_NETLIST) -f tb/zpad_tb.f --activity $(VIRUS_BUILD)/top/virus.saif --activity-scope zpad_tb.dut \
	  > $(VIRUS_BUILD)/top/sim.log 2>&1 || (tail -n 20 $(VIRUS_BUILD)/top/sim.log; exit 1)
	grep -E '^(FIGURE virus|run virus)' $(VIRUS_BUILD)/top/sim.log
	grep -q '^BENCH PASS' $(VIRUS_BUILD)/top/sim.log
	mv $(VIRUS_BUILD)/top/virus.saif $@

$(VIRUS_BUILD)/slice/zpad_slice_netlist.v: $(call stamped,$(VIRUS_SLICE_NETLIST))
	mkdir -p $(@D)
	sed 's/^module zpad_slice\b/module zpad_slice_netlist/' $(VIRUS_SLICE_NETLIST) > $@
	test $$(grep -c '^module zpad_slice_netlist\b' $@) -eq 1

$(VIRUS_BUILD)/slice/zpad_top.sv: $(call stamped,rtl/zpad_top.sv)
	mkdir -p $(@D)
	sed 's/^\( *\)zpad_slice $(VIRUS_SLICE_INSTANCE) (/\1zpad_slice_netlist $(VIRUS_SLICE_INSTANCE) (/' rtl/zpad_top.sv > $@
	test $$(grep -c '^ *zpad_slice_netlist $(VIRUS_SLICE_INSTANCE) (' $@) -eq 1

$(VIRUS_BUILD)/slice/cells.v: $(call stamped,$(VIRUS_SLICE_NETLIST) scripts/cell_models.py tests/scan/make_bench.py)
	python3 scripts/cell_models.py $(VIRUS_SLICE_NETLIST) --out $@

VIRUS_SLICE_SOURCES = $(patsubst rtl/zpad_top.sv,$(VIRUS_BUILD)/slice/zpad_top.sv,$(TOP_RTL)) \
  $(VIRUS_BUILD)/slice/zpad_slice_netlist.v

$(VIRUS_BUILD)/zpad_slice.saif: $(addprefix $(VIRUS_BUILD)/slice/,cells.v zpad_top.sv zpad_slice_netlist.v) \
  $(call stamped,$(filter-out rtl/zpad_top.sv,$(TOP_RTL)) $(VIRUS_MODELS) $(VIRUS_BENCH))
	rm -f $@ $(VIRUS_BUILD)/slice/virus.saif
	$(VIRUS_POPPY) --cache $(VIRUS_BUILD)/slice/cache $(VIRUS_BUILD)/slice/cells.v $(VIRUS_MODELS) $(VIRUS_SLICE_SOURCES) \
	  -f tb/zpad_tb.f --activity $(VIRUS_BUILD)/slice/virus.saif --activity-scope zpad_tb.dut.$(VIRUS_SLICE_INSTANCE) \
	  > $(VIRUS_BUILD)/slice/sim.log 2>&1 || (tail -n 20 $(VIRUS_BUILD)/slice/sim.log; exit 1)
	grep -E '^(FIGURE virus|run virus)' $(VIRUS_BUILD)/slice/sim.log
	grep -q '^BENCH PASS' $(VIRUS_BUILD)/slice/sim.log
	mv $(VIRUS_BUILD)/slice/virus.saif $@
