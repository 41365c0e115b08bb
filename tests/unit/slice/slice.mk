SLICE_UNIT_BUILD := build/slice_unit
SLICE_UNIT_RUNS := corner chroma run planes clear refill reset large stream
SLICE_UNIT_SOURCES := tests/unit/slice/zpad_slice_unit_tb.sv $(wildcard rtl/*.sv) \
                      sim/icg_cells.sv sim/fakeram_256x128.sv

$(SLICE_UNIT_BUILD)/zpad_slice_unit_tb: $(SLICE_UNIT_SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module zpad_slice_unit_tb --Mdir $(SLICE_UNIT_BUILD) -o zpad_slice_unit_tb \
	  $(SLICE_UNIT_SOURCES) > $(SLICE_UNIT_BUILD).log 2>&1 || (tail -20 $(SLICE_UNIT_BUILD).log; false)

# Each sequence runs twice: with ready mostly high, and with frequent stalls
# on rreq_ready and row_ready.
.PHONY: slice-unit
slice-unit: $(SLICE_UNIT_BUILD)/zpad_slice_unit_tb
	@status=0; \
	for run in $(SLICE_UNIT_RUNS); do \
	  for options in "+seed=1" "+seed=2 +stalls"; do \
	    result=$$($(SLICE_UNIT_BUILD)/zpad_slice_unit_tb +test=$$run $$options 2>&1 | tail -n 20); \
	    if echo "$$result" | grep -q "^BENCH PASS"; then \
	      echo "PASS $$run $$options"; \
	    else \
	      echo "FAIL $$run $$options"; echo "$$result" | grep -E "ERROR|Error|FAIL" | head -n 5; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
