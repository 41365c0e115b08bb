EQCHECK ?= eqcheck
EQ_THREADS ?= 4
EQ_WALL_S ?= 1800

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder with its inputs in in/ one level below.
EQ_HOME := $(shell readlink -f build)/eqcheck
EQ_JOB = python3 tools/eqcheck_job.py
EQ_CONTROLS = --constant scan_en=0 --constant test_mode=0

# LIBRARIES
# RVT stands for the hold buffers that the top's repair may take from it.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,L SL R,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz) \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib)) $(ASAP7_NLDM)/fakeram_256x128.lib

# NETLIST FROM A DATABASE
# Tap and filler cells have no function, so they are left out.
# laypnr exits 0 even where a command from its input fails, so the netlist is
# tested for.
define eq_write_netlist
	mkdir -p $(@D)
	rm -f $@
	echo 'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' | $(LAYPNR) -no_init -no_splash -threads $(EQ_THREADS) -db $(1)
	test -s $@
endef

# REFERENCE
# $(1) top, $(2) output, $(3) further options, $(4) sources
define eq_reference
	mkdir -p $(dir $(2))
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(EQ_THREADS) \
	  --findings $(dir $(2))findings.txt $(3) -o $(2) $(4)
endef

# JOB FILE
# $(1) working folder, $(2) top, $(3) hints
define eq_job
	$(EQ_JOB) job $(1)/job.yaml --golden $(1)/in/ref.v --candidate $(1)/in/net.v --findings $(1)/in/findings.txt \
	  --top $(2) $(addprefix --lib ,$(EQ_LIBS)) --clock clk $(EQ_CONTROLS) --hints $(3) \
	  --threads $(EQ_THREADS) --wall $(EQ_WALL_S)
endef

# FAULT
# In a copy of the netlist the first instance of one gate is changed into
# another, so that the check has a difference to find.
EQ_FAULT_SWAP ?= AND2x2_ASAP7_75t_L=OR2x2_ASAP7_75t_L

# $(1) working folder, $(2) folder of the real check, $(3) top, $(4) hints
define eq_fault_job
	mkdir -p $(1)/in
	cp $(2)/in/ref.v $(2)/in/ref.v.boxes $(2)/in/findings.txt $(1)/in/
	$(EQ_JOB) netlist $(2)/placed.v $(1)/in/net.v --remove-port scan_out --swap $(EQ_FAULT_SWAP)
	$(call eq_job,$(1),$(3),$(4))
endef

# RUNS
# Only exit 0 passes a check, and only exit 1 (a difference found) passes the
# check of a fault. Exit 2, no answer, fails both.
$(EQ_HOME)/%/equivalent: $(EQ_HOME)/%/job.yaml
	rm -f $@
	cd $(@D) && $(EQCHECK) --config job.yaml
	touch $@

$(EQ_HOME)/%/not_equivalent: $(EQ_HOME)/%/job.yaml
	rm -f $@
	cd $(@D) && $(EQCHECK) --config job.yaml; test $$? -eq 1
	touch $@

# SLICE
# The last netlist of the slice's flow is the routed one, after its ECO.
EQ_SLICE = $(EQ_HOME)/slice
EQ_SLICE_FAULT = $(EQ_HOME)/slice_fault
SLICE_LAST_ODB ?= $(SLICE_RESULTS)/6_final.odb

$(EQ_SLICE)/placed.v: $(SLICE_RESULTS)/6_final.def
	$(call eq_write_netlist,$(SLICE_LAST_ODB))

$(EQ_SLICE)/in/ref.v: $(SLICE_RTL) tools/equivalence.mk
	$(call eq_reference,zpad_slice,$@,,$(SLICE_RTL))

$(EQ_SLICE)/in/net.v: $(EQ_SLICE)/placed.v tools/eqcheck_job.py
	$(EQ_JOB) netlist $< $@ --remove-port scan_out

$(EQ_SLICE)/job.yaml: $(EQ_SLICE)/in/ref.v $(EQ_SLICE)/in/net.v tools/eqcheck_job.py
	$(call eq_job,$(EQ_SLICE),zpad_slice,$(SLICE_SYNTH)/stages)

$(EQ_SLICE_FAULT)/job.yaml: $(EQ_SLICE)/in/ref.v $(EQ_SLICE)/placed.v tools/eqcheck_job.py
	$(call eq_fault_job,$(EQ_SLICE_FAULT),$(EQ_SLICE),zpad_slice,$(SLICE_SYNTH)/stages)

# TOP
# The slices are black boxes of the reference and hardened macros of the
# netlist, so they are compared at their pins. The top's last netlist is
# the routed one.
TOP_BUILD ?= $(CURDIR)/build/top_flow
TOP_RESULTS ?= $(TOP_BUILD)/results/asap7/zpad_top/base
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_LAST_ODB ?= $(TOP_RESULTS)/6_final.odb
EQ_TOP = $(EQ_HOME)/top
EQ_TOP_FAULT = $(EQ_HOME)/top_fault

$(EQ_TOP)/placed.v: $(TOP_LAST_ODB)
	$(call eq_write_netlist,$<)

$(EQ_TOP)/in/ref.v: $(TOP_RTL) tools/equivalence.mk
	$(call eq_reference,zpad_top,$@,--blackbox zpad_slice,$(TOP_RTL))

$(EQ_TOP)/in/net.v: $(EQ_TOP)/placed.v tools/eqcheck_job.py
	$(EQ_JOB) netlist $< $@ --remove-port scan_out

$(EQ_TOP)/job.yaml: $(EQ_TOP)/in/ref.v $(EQ_TOP)/in/net.v tools/eqcheck_job.py
	$(call eq_job,$(EQ_TOP),zpad_top,$(TOP_BUILD)/synth/stages)

$(EQ_TOP_FAULT)/job.yaml: $(EQ_TOP)/in/ref.v $(EQ_TOP)/placed.v tools/eqcheck_job.py
	$(call eq_fault_job,$(EQ_TOP_FAULT),$(EQ_TOP),zpad_top,$(TOP_BUILD)/synth/stages)
