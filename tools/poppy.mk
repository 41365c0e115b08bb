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
