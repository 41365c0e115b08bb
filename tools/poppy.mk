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
