HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := cervia_slice cervia_top
HANDOFF_MODES := func shift

# each stepping's build tree, final stage and constraints, and the grade's;
# a level's constraints are constraints/LEVEL$(SDC_INFIX)_MODE$(SDC_SUFFIX).sdc
LAYOUT_a := $(BUILD)
LAYOUT_b := $(ECO_BUILD)
LAYOUT_g11 := $(GRADE_BUILD)
FINAL_a := 6_route
FINAL_b := 7_eco
FINAL_g11 := 6_route
FINAL_g11_cervia_top := $(FINAL_cervia_top_g11)
SDC_SUFFIX_a :=
SDC_SUFFIX_b := _b
SDC_SUFFIX_g11 :=
SDC_INFIX_g11 := _g11

# The shipped top (set a1) has a build tree without a slice. Its own settings
# time it on the grade's slice, so its views take those settings and wait for
# that slice's abstract. Its slice is the grade's, unchanged.
LAYOUT_a1 := $(BUILD)/g11_a1
SLICE_LAYOUT_a1 := $(GRADE_BUILD)
FINAL_a1 := 7_spares
SDC_SUFFIX_a1 :=
SDC_INFIX_a1 := _g11
CONFIG_a1 := cervia_top_g11_a1
SETTINGS_a1 := flow/cervia_top_g11_a1/setup.tcl flow/cervia_top_g11/setup.tcl

# a set's final stage of a level
handoff_final = $(or $(FINAL_$(1)_$(2)),$(FINAL_$(1)))

# a set's settings for a level, and the build tree of the slice its top is timed on
handoff_config = $(or $(CONFIG_$(1)),$(2)$(SDC_INFIX_$(1)))
handoff_slice_layout = $(or $(SLICE_LAYOUT_$(1)),$(LAYOUT_$(1)))

# one file a corner: $(call corner_files,PREFIX,SUFFIX)
corner_files = $(foreach corner,$(SLICE_CORNERS),$(1)_$(corner)$(2))

# stepping, level, folder of its views
define handoff_level
HANDOFF_VIEWS_$(1)_$(2) := $(3)/$(2).v $(3)/$(2).pg.v $(call corner_files,$(3)/$(2),.spef) \
  $(if $(filter cervia_top,$(2)),$(3)/$(2).lef $(call corner_files,$(3)/$(2),.lib))
HANDOFF_SDCS_$(1)_$(2) := $(foreach mode,$(HANDOFF_MODES),$(3)/$(2)_$(mode).sdc)
HANDOFF_FILES_$(1) += $(3)/$(2).gds $$(HANDOFF_VIEWS_$(1)_$(2)) $$(HANDOFF_SDCS_$(1)_$(2))

$(3)/$(2).gds: $(LAYOUT_$(1))/$(2)/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# the timing views' constraints, without driving cells, as for the slice's
# abstract; stepping b's add their changes to stepping a's
$(HANDOFF_WORK)/$(1)/$(2)/abstract.sdc: constraints/$(2)$(SDC_INFIX_$(1))_func.sdc constraints/$(2)_func$(SDC_SUFFIX_$(1)).sdc
	@mkdir -p $$(@D)
	@{ grep -v set_driving_cell constraints/$(2)$(SDC_INFIX_$(1))_func.sdc; \
	  $(if $(SDC_SUFFIX_$(1)),grep -v '^source ' constraints/$(2)_func$(SDC_SUFFIX_$(1)).sdc;) } > $$@

$$(HANDOFF_VIEWS_$(1)_$(2)) &: $(LAYOUT_$(1))/$(2)/$(call handoff_final,$(1),$(2)).odb $(HANDOFF_WORK)/$(1)/$(2)/abstract.sdc \
  flow/lib/handoff.tcl $(FLOW_COMMON) flow/$(2)/setup.tcl $(SETTINGS_$(1)) \
  $(if $(filter cervia_top,$(2)),$(call handoff_slice_layout,$(1))/cervia_slice/abstract.done)
	@echo "$(2) stepping $(1) views"
	@mkdir -p $(3)
	@for corner in $(SLICE_CORNERS); do \
	  LEVEL=$(2) CONFIG=$(call handoff_config,$(1),$(2)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_$(1))/$(2) STAGE=$(call handoff_final,$(1),$(2)) \
	    CORNER=$$$$corner SDC_FILE=$(HANDOFF_WORK)/$(1)/$(2)/abstract.sdc OUT_DIR=$(3) \
	    $(PNR) flow/lib/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(2)/views_$$$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/$(2)/views_$$$$corner.log; exit 1; }; \
	done

$$(HANDOFF_SDCS_$(1)_$(2)) &: $$(HANDOFF_VIEWS_$(1)_$(2)) flow/lib/handoff_sdc.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(2)$(SDC_INFIX_$(1))_$(mode).sdc constraints/$(2)_$(mode)$(SDC_SUFFIX_$(1)).sdc)
	@echo "$(2) stepping $(1) constraints"
	@for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(2) CONFIG=$(call handoff_config,$(1),$(2)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(LAYOUT_$(1))/$(2) STAGE=$(call handoff_final,$(1),$(2)) \
	    MODE=$$$$mode SDC_FILE=constraints/$(2)$(SDC_INFIX_$(1))_$$$${mode}$(SDC_SUFFIX_$(1)).sdc OUT_DIR=$(3) \
	    $(PNR) flow/lib/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log; exit 1; }; \
	done
endef

$(foreach stepping,a b g11,$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(stepping),$(level),$(HANDOFF)/$(stepping)/$(level)))))

# the slice's abstract and timing views, as the flow wrote them for the top
define handoff_slice_views
HANDOFF_FILES_$(1) += $(addprefix $(2)/,$(notdir $(SLICE_VIEWS)))

$(addprefix $(2)/,$(notdir $(SLICE_VIEWS))): $(2)/%: $(LAYOUT_$(1))/cervia_slice/abstract.done
	@mkdir -p $$(@D)
	cp $(LAYOUT_$(1))/cervia_slice/$$* $$@
endef

$(foreach stepping,a b g11,$(eval $(call handoff_slice_views,$(stepping),$(HANDOFF)/$(stepping)/cervia_slice)))

# the shipped top, and the grade's slice as set g11 hands it off
$(eval $(call handoff_level,a1,cervia_top,$(HANDOFF)/a1/cervia_top))

HANDOFF_SLICE_a1 := $(patsubst $(HANDOFF)/g11/%,$(HANDOFF)/a1/%,$(filter $(HANDOFF)/g11/cervia_slice/%,$(HANDOFF_FILES_g11)))
HANDOFF_FILES_a1 += $(HANDOFF_SLICE_a1)

$(HANDOFF_SLICE_a1): $(HANDOFF)/a1/cervia_slice/%: $(HANDOFF)/g11/cervia_slice/%
	@mkdir -p $(@D)
	cp $< $@

handoff-a: $(HANDOFF_FILES_a)
handoff-b: $(HANDOFF_FILES_b)
handoff-g11: $(HANDOFF_FILES_g11)
handoff-a1: $(HANDOFF_FILES_a1)
handoff: handoff-a handoff-b handoff-g11 handoff-a1

all: slice-gds top-gds slice-eco-gds top-eco-gds g11 handoff

.PHONY: all handoff handoff-a handoff-b handoff-g11 handoff-a1
