# FLAT TIMING
# The whole die in one session, from both levels' final netlists and
# parasitics as the sign-off runs wrote them, stitched into one file
# (scripts/flat_spef.py). sta times it, the timer that sign-off runs, in about
# seven minutes a mode and corner. Read with -path for each slice instead,
# sta leaves the slice's half of every net that crosses into a slice
# unannotated, which the check refuses.
#
# laypnr's timer times it in seconds but reads a port delay given with
# -reference_pin from the reference register's early arrival, with credit for
# the shared tree, where sign-off's timer takes its late arrival: at the top
# alone, scan_out[33] read -31.5 ps in laypnr and met in sign-off (run AE).
# Its reading is kept for information (flat-timing-router), not judged.
STA          ?= /usr/local/bin/sta
LAYPNR       ?= /usr/local/bin/laypnr
FLAT_TIMER   ?= $(STA)
FLAT_THREADS ?= 2
FLAT_JOBS    ?= 4
FLAT_TOP     ?= build/signoff/zpad_top
FLAT_SLICE   ?= build/signoff/zpad_slice
FLAT_BUILD   ?= build/flat
# laypnr's timer gets the settings that make it time by tables alone, as sign-off's does.
FLAT_TIMER_TCL ?= $(if $(filter laypnr,$(notdir $(FLAT_TIMER))),tools/flat_timer.tcl)
export FLAT_TIMER_TCL

# Sign-off names its parasitics by the kit's corners.
flat_spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(error no corner $(1))))
FLAT_INPUTS = $(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v \
  $(FLAT_TOP)/parasitics/$(call flat_spef_corner,$(1)).spef $(FLAT_SLICE)/parasitics/$(call flat_spef_corner,$(1)).spef
FLAT_TIME = python3 scripts/flat_timing.py $(1) $(2) $(call FLAT_INPUTS,$(2)) --tool $(FLAT_TIMER) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-faults flat-timing-router flat-spef-identity

FLAT_RUNS := func-slow func-fast shift-slow shift-fast

# The four readings run side by side; each needs about 5 GB.
flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	$(call FLAT_TIME,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) --out $(FLAT_BUILD)/$*

# laypnr's reading, each level's parasitics read on their own, for information.
flat-timing-router: $(addprefix flat-timing-router-,$(FLAT_RUNS))

flat-timing-router-%:
	FLAT_TIMER_TCL=tools/flat_timer.tcl python3 scripts/flat_timing.py $(firstword $(subst -, ,$*)) $(lastword $(subst -, ,$*)) \
	  $(call FLAT_INPUTS,$(lastword $(subst -, ,$*))) --tool $(LAYPNR) --threads $(FLAT_THREADS) --per-level --info \
	  --out $(FLAT_BUILD)/router_$*

# The stitched file's rewrite of the top alone times every end as the top's own file does.
flat-spef-identity:
	python3 tests/cases/flat_spef_identity.py func slow $(FLAT_TOP)/layout/final.v $(FLAT_TOP)/parasitics/SS.spef \
	  build/slice_flow/views/zpad_slice_slow.lib $(FLAT_BUILD)/identity --tool $(STA) --threads $(FLAT_THREADS)

# The faults are planted in copies of the slow corner's inputs. Shift mode's
# long period keeps the unchanged inputs' setup met, and each fault must bring
# a new miss.
FLAT_FAULT_MODE ?= shift

flat-timing-faults:
	python3 tests/cases/flat_timing_faults.py $(FLAT_FAULT_MODE) slow $(call FLAT_INPUTS,slow) $(FLAT_BUILD)/faults \
	  --tool $(FLAT_TIMER) --jobs $(FLAT_JOBS)
