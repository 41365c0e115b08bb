# HANDOFF
# Both levels' final layouts as the chip takes them, one folder a level, with
# the virus activity. Nothing here builds a layout or a view. Every input is
# read from the paths that the Makefile names as final, and a missing one
# fails its content stamp.
LAYPNR          ?= /usr/local/bin/laypnr
HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_SLICE    = $(HANDOFF)/zpad_slice
HANDOFF_TOP      = $(HANDOFF)/zpad_top
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_VIEWS    = slow typical fast
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .lef $(HANDOFF_VIEWS:%=_%.lib) .v .spef \
  _func.sdc _shift.sdc _virus.saif)
HANDOFF_FILES = $(call handoff_level_files,zpad_slice) $(call handoff_level_files,zpad_top)

# COPIES
define handoff_copy
$(1): $(call stamped,$(2))
	mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_SLICE)/zpad_slice.gds,$(SLICE_FINAL_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/zpad_slice.def,$(SLICE_FINAL_DEF)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/zpad_slice.v,$(SLICE_FINAL_NETLIST)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/zpad_slice.lef,$(SLICE_FINAL_VIEWS)/zpad_slice.lef))
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_copy,$(HANDOFF_SLICE)/zpad_slice_$(view).lib,$(SLICE_FINAL_VIEWS)/zpad_slice_$(view).lib)))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(HANDOFF_SLICE)/zpad_slice_$(mode).sdc,constraints/zpad_slice_$(mode).sdc)))

$(eval $(call handoff_copy,$(HANDOFF_TOP)/zpad_top.gds,$(TOP_FINAL_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/zpad_top.def,$(TOP_FINAL_DEF)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/zpad_top.v,$(TOP_FINAL_NETLIST)))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(HANDOFF_TOP)/zpad_top_$(mode).sdc,constraints/zpad_top_$(mode).sdc)))

$(HANDOFF_SLICE)/zpad_slice_virus.saif: $(VIRUS_BUILD)/zpad_slice.saif
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/zpad_top_virus.saif: $(VIRUS_BUILD)/zpad_top.saif
	mkdir -p $(@D)
	cp $< $@

# PARASITICS
# One extraction a level from its final database, with the kit's one set of
# rules, which has no corners of its own.
HANDOFF_SPEF = PLATFORM_DIR=$(HANDOFF_PLATFORM) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/common/write_spef.tcl

$(HANDOFF_SLICE)/zpad_slice.spef: $(call stamped,$(SLICE_FINAL_ODB) flow/common/write_spef.tcl)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	ODB_FILE=$(SLICE_FINAL_ODB) SPEF_FILE=$@ $(HANDOFF_SPEF) > $(HANDOFF_LOGS)/zpad_slice_spef.log 2>&1

$(HANDOFF_TOP)/zpad_top.spef: $(call stamped,$(TOP_FINAL_ODB) $(SLICE_FINAL_VIEWS)/zpad_slice_typical.lib \
  flow/common/write_spef.tcl)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	ODB_FILE=$(TOP_FINAL_ODB) SPEF_FILE=$@ EXTRA_LIBS=$(SLICE_FINAL_VIEWS)/zpad_slice_typical.lib $(HANDOFF_SPEF) > $(HANDOFF_LOGS)/zpad_top_spef.log 2>&1

# TOP VIEWS
# One corner a session, as the slice's, each on the slice's view of its
# corner. The abstract comes with the slow view.
HANDOFF_TOP_VIEW_FILES = $(HANDOFF_TOP)/zpad_top.lef $(HANDOFF_VIEWS:%=$(HANDOFF_TOP)/zpad_top_%.lib)
WRITE_TOP_VIEW = PLATFORM_DIR=$(HANDOFF_PLATFORM) ODB_FILE=$(TOP_FINAL_ODB) VIEW_SDC=constraints/zpad_top_views.sdc \
  VIEWS_DIR=$(HANDOFF_TOP) VIEW_WORK_DIR=$(HANDOFF)/work \
  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/top/write_views.tcl

$(HANDOFF_TOP_VIEW_FILES) &: $(call stamped,$(TOP_FINAL_ODB) $(HANDOFF_VIEWS:%=$(SLICE_FINAL_VIEWS)/zpad_slice_%.lib) \
  constraints/zpad_top_views.sdc flow/top/write_views.tcl)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	VIEW_CORNER=SS VIEW_NAME=slow WRITE_LEF=1 SLICE_LIB=$(SLICE_FINAL_VIEWS)/zpad_slice_slow.lib \
	  $(WRITE_TOP_VIEW) > $(HANDOFF_LOGS)/zpad_top_slow.log 2>&1
	VIEW_CORNER=TT VIEW_NAME=typical WRITE_LEF=0 SLICE_LIB=$(SLICE_FINAL_VIEWS)/zpad_slice_typical.lib \
	  $(WRITE_TOP_VIEW) > $(HANDOFF_LOGS)/zpad_top_typical.log 2>&1
	VIEW_CORNER=FF VIEW_NAME=fast WRITE_LEF=0 SLICE_LIB=$(SLICE_FINAL_VIEWS)/zpad_slice_fast.lib \
	  $(WRITE_TOP_VIEW) > $(HANDOFF_LOGS)/zpad_top_fast.log 2>&1

# CHECK
# laypnr exits 0 even where a command of its script fails, so every file is
# looked for once the rules have run.
define handoff_check
	@missing=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -s $$file ]; then echo "handoff: missing or empty: $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: $$missing of $(words $(HANDOFF_FILES)) files missing or empty"; exit 1; fi; \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
endef

.PHONY: handoff handoff-check

handoff: virus $(HANDOFF_FILES)
	$(handoff_check)

handoff-check:
	$(handoff_check)
