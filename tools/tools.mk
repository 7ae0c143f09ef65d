BUILD ?= build
THREADS ?= 8
COALESCE_ENTRIES ?= 8

SYNTH := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

# a bench run in four states: $(call simulate,TOP,FILES); $error and $fatal fail it
simulate = $(SIM) --threads 4 --top $(1) $(2)

# kit views
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD)/kit/lib
CELL_FAMILIES := AO INVBUF OA SEQ SIMPLE
SS_LIBS := $(foreach flavour,RVT LVT SLVT,$(foreach family,$(CELL_FAMILIES),\
  $(patsubst %.gz,%,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*)))))
MACRO_LIBS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32
KIT_LIBS := $(addprefix $(LIB_DIR)/,$(SS_LIBS) $(addsuffix .lib,$(MACRO_LIBS)))

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit-libs: $(KIT_LIBS)

# synthesis
RTL_FILES = $(wildcard rtl/*.v)
SLICE_SYNTH_DIR := $(BUILD)/cervia_slice/synth
TOP_SYNTH_DIR := $(BUILD)/cervia_top/synth

# the 1.1 GHz grade synthesizes the same rtl with its own constraints
GRADE_BUILD := $(BUILD)/g11
G11_SLICE_SYNTH_DIR := $(GRADE_BUILD)/cervia_slice/synth
G11_TOP_SYNTH_DIR := $(GRADE_BUILD)/cervia_top/synth

# release 1.2, the grade's top revised by metal only, synthesizes rtl/ with
# the files of rtl_m1/ in place of their namesakes
M1_BUILD := $(BUILD)/g11_m1
M1_TOP_SYNTH_DIR := $(M1_BUILD)/cervia_top/synth

# folder and constraints of each build of the slice, which is built again
# when its parameter changes
define synth_slice
$(1)/parameters: tools-parameters
	@mkdir -p $$(@D)
	@echo "COALESCE_ENTRIES=$(COALESCE_ENTRIES)" | cmp -s - $$@ || echo "COALESCE_ENTRIES=$(COALESCE_ENTRIES)" > $$@

$(1)/cervia_slice.v: $(RTL_FILES) $(1)/parameters $(2) tools/synth_setup.tcl tools/synth_cervia_slice.tcl | $(KIT_LIBS)
	@sha256sum $(RTL_FILES) > $$(@D)/rtl.sha256
	LIB_DIR=$(LIB_DIR) $(SYNTH) tools/synth_cervia_slice.tcl $$(@D) $(COALESCE_ENTRIES) $(2) 2> $$(@D)/synth.log \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $$(@D)/synth.log
endef

define synth_top
$(1)/cervia_top.v: $(RTL_FILES) $(if $(3),$(wildcard $(3)/*.v)) $(2) tools/synth_setup.tcl tools/synth_cervia_top.tcl | $(KIT_LIBS)
	@mkdir -p $$(@D)
	@sha256sum $(RTL_FILES) $(if $(3),$(wildcard $(3)/*.v)) > $$(@D)/rtl.sha256
	LIB_DIR=$(LIB_DIR) $(SYNTH) tools/synth_cervia_top.tcl $$(@D) $(2) $(3) 2> $$(@D)/synth.log \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $$(@D)/synth.log
endef

$(eval $(call synth_slice,$(SLICE_SYNTH_DIR),constraints/cervia_slice_func.sdc))
$(eval $(call synth_top,$(TOP_SYNTH_DIR),constraints/cervia_top_func.sdc))
$(eval $(call synth_slice,$(G11_SLICE_SYNTH_DIR),constraints/cervia_slice_g11_func.sdc))
$(eval $(call synth_top,$(G11_TOP_SYNTH_DIR),constraints/cervia_top_g11_func.sdc))
$(eval $(call synth_top,$(M1_TOP_SYNTH_DIR),constraints/cervia_top_g11_func.sdc,rtl_m1))

synth-cervia_slice: $(SLICE_SYNTH_DIR)/cervia_slice.v
synth-cervia_top: $(TOP_SYNTH_DIR)/cervia_top.v
synth-cervia_slice_g11: $(G11_SLICE_SYNTH_DIR)/cervia_slice.v
synth-cervia_top_g11: $(G11_TOP_SYNTH_DIR)/cervia_top.v
synth-cervia_top_g11_m1: $(M1_TOP_SYNTH_DIR)/cervia_top.v
synth: synth-cervia_slice synth-cervia_top synth-cervia_slice_g11 synth-cervia_top_g11

# equivalence of each synthesized level with its rtl
equiv-cervia_slice: $(SLICE_SYNTH_DIR)/cervia_slice.v
	BUILD=$(BUILD) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh cervia_slice $(COALESCE_ENTRIES)

equiv-cervia_top: $(TOP_SYNTH_DIR)/cervia_top.v
	BUILD=$(BUILD) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh cervia_top

# the slice after global placement, flops on their scan twins and chains stitched
equiv-cervia_slice-placed: $(BUILD)/cervia_slice/2_gplace.v
	NETLIST=$< BUILD=$(BUILD) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh cervia_slice $(COALESCE_ENTRIES)

equiv-cervia_slice_g11: $(G11_SLICE_SYNTH_DIR)/cervia_slice.v
	BUILD=$(GRADE_BUILD) LIB_DIR=$(LIB_DIR) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh cervia_slice $(COALESCE_ENTRIES)

equiv-cervia_top_g11: $(G11_TOP_SYNTH_DIR)/cervia_top.v
	BUILD=$(GRADE_BUILD) LIB_DIR=$(LIB_DIR) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh cervia_top

# release 1.2's synthesis and its two routed netlists, each against the
# revision's rtl
equiv-cervia_top_g11_m1: $(M1_TOP_SYNTH_DIR)/cervia_top.v
	BUILD=$(M1_BUILD) LIB_DIR=$(LIB_DIR) REVISION=rtl_m1 SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/equiv.sh cervia_top

equiv-cervia_top_g11_m1-routed: $(M1_TOP_SYNTH_DIR)/cervia_top.v $(M1_BUILD)/cervia_top/7_route.v
	NETLIST=$(M1_BUILD)/cervia_top/7_route.v BUILD=$(M1_BUILD) LIB_DIR=$(LIB_DIR) REVISION=rtl_m1 SYNTH="$(SYNTH)" \
	  EQUIV="$(EQUIV)" tools/equiv.sh cervia_top

equiv-cervia_top_g11_a1-routed: $(M1_TOP_SYNTH_DIR)/cervia_top.v $(BUILD)/g11_a1/cervia_top/7_spares.v
	NETLIST=$(BUILD)/g11_a1/cervia_top/7_spares.v BUILD=$(M1_BUILD) LIB_DIR=$(LIB_DIR) REVISION=rtl_m1 SYNTH="$(SYNTH)" \
	  EQUIV="$(EQUIV)" tools/equiv.sh cervia_top

tools-parameters:

.PHONY: kit-libs synth synth-cervia_slice synth-cervia_top equiv-cervia_slice equiv-cervia_top equiv-cervia_slice-placed \
  synth-cervia_slice_g11 synth-cervia_top_g11 equiv-cervia_slice_g11 equiv-cervia_top_g11 tools-parameters \
  synth-cervia_top_g11_m1 equiv-cervia_top_g11_m1 equiv-cervia_top_g11_m1-routed equiv-cervia_top_g11_a1-routed

# leave the default goal to the makefile that includes this one
.DEFAULT_GOAL :=
