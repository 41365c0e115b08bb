# FLAT TIMING
# The whole die in one session, from both levels' final netlists and
# parasitics as the sign-off runs wrote them. laypnr times it in about ten
# seconds, where sta takes four minutes. sta also leaves the slice side of every
# net that crosses into a slice unannotated, so the check refuses its result
# (FLAT_TIMER=sta runs it all the same).
LAYPNR       ?= /usr/local/bin/laypnr
FLAT_TIMER   ?= $(LAYPNR)
FLAT_THREADS ?= 4
FLAT_TOP     ?= build/signoff/zpad_top
FLAT_SLICE   ?= build/signoff/zpad_slice
FLAT_BUILD   ?= build/flat
# laypnr's timer gets the settings that make it time as sign-off's does.
FLAT_TIMER_TCL ?= $(if $(filter laypnr,$(notdir $(FLAT_TIMER))),tools/flat_timer.tcl)
export FLAT_TIMER_TCL

# Sign-off names its parasitics by the kit's corners.
flat_spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(error no corner $(1))))
FLAT_TIME = python3 scripts/flat_timing.py $(1) $(2) $(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v \
  $(FLAT_TOP)/parasitics/$(call flat_spef_corner,$(2)).spef $(FLAT_SLICE)/parasitics/$(call flat_spef_corner,$(2)).spef \
  --tool $(FLAT_TIMER) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-faults

flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

flat-timing-%:
	$(call FLAT_TIME,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) --out $(FLAT_BUILD)/$*

# The faults are planted in copies of the slow corner's inputs. Shift mode's
# long period keeps the unchanged inputs' setup met while the functional mode
# is still open, and each fault must bring a new miss.
FLAT_FAULT_MODE ?= shift

flat-timing-faults:
	python3 tests/cases/flat_timing_faults.py $(FLAT_FAULT_MODE) slow $(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v \
	  $(FLAT_TOP)/parasitics/SS.spef $(FLAT_SLICE)/parasitics/SS.spef $(FLAT_BUILD)/faults --tool $(FLAT_TIMER)
