# stepping b: a timing ECO on each level's routed stepping a database. Its
# results stand in a build tree of their own, because the top's settings find
# the slice's views beside the top's folder, and the top is repaired on the
# slice's stepping b views.
ECO_BUILD := $(BUILD)/stepping_b
SDC_B_cervia_slice := constraints/cervia_slice_func_b.sdc
SDC_B_cervia_top := constraints/cervia_top_func_b.sdc

# level, files read besides the common ones
define eco_stage
$(ECO_BUILD)/$(1)/7_eco.sum: $(BUILD)/$(1)/6_route.odb $(2) FORCE
	$$(call update_sum,$(FLOW_COMMON) flow/$(1)/setup.tcl flow/lib/eco.tcl flow/lib/eco_stage.tcl $(REPORT) \
	  $(SDC_$(1)) $(SDC_B_$(1)) $(2) $(BUILD)/$(1)/6_route.sum)

$(ECO_BUILD)/$(1)/7_eco.odb: $(ECO_BUILD)/$(1)/7_eco.sum
	@echo "$(1) 7_eco"
	@cp $(BUILD)/$(1)/6_route.odb $(ECO_BUILD)/$(1)/6_route.odb
	@start=$$$$(date +%s); \
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD)/$(1) SDC_FILE=$(SDC_B_$(1)) \
	  $(PNR) flow/lib/eco_stage.tcl > $(ECO_BUILD)/$(1)/7_eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/$(1)/7_eco.log; exit 1; }; \
	echo "7_eco $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_BUILD)/$(1)/runtime.txt
	@cat $(ECO_BUILD)/$(1)/7_eco.changes.rpt
endef

$(eval $(call eco_stage,cervia_slice))
$(eval $(call eco_stage,cervia_top,$(ECO_BUILD)/cervia_slice/abstract.sum))

$(ECO_BUILD)/cervia_top/7_eco.odb: $(ECO_BUILD)/cervia_slice/abstract.done

# the slice's views, from stepping a's abstract SDC with stepping b's changes
$(ECO_BUILD)/cervia_slice/abstract.sdc: $(SDC_cervia_slice) $(SDC_B_cervia_slice) FORCE
	@mkdir -p $(@D)
	@{ grep -v set_driving_cell $(SDC_cervia_slice); grep -v '^source ' $(SDC_B_cervia_slice); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/cervia_slice/abstract.sum: $(ECO_BUILD)/cervia_slice/7_eco.odb $(ECO_BUILD)/cervia_slice/abstract.sdc FORCE
	$(call update_sum,$(FLOW_COMMON) flow/lib/eco_abstract.tcl $(ECO_BUILD)/cervia_slice/abstract.sdc \
	  $(ECO_BUILD)/cervia_slice/7_eco.sum)

$(ECO_BUILD)/cervia_slice/abstract.done: $(ECO_BUILD)/cervia_slice/abstract.sum
	@echo "cervia_slice stepping b abstract"
	@for corner in $(SLICE_CORNERS); do \
	  LEVEL=cervia_slice PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD)/cervia_slice CORNER=$$corner \
	    SDC_FILE=$(ECO_BUILD)/cervia_slice/abstract.sdc \
	    $(PNR) flow/lib/eco_abstract.tcl > $(ECO_BUILD)/cervia_slice/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/cervia_slice/abstract_$$corner.log; exit 1; }; \
	done
	@touch $@

# gds, with the slice's stepping b layout inside the top
ECO_LEFS_cervia_slice := $(MACRO_LEFS_cervia_slice)
ECO_LEFS_cervia_top := $(filter-out $(BUILD)/cervia_slice/%,$(MACRO_LEFS_cervia_top)) $(ECO_BUILD)/cervia_slice/cervia_slice.lef
ECO_LAYOUTS_cervia_slice := $(CELL_GDS)
ECO_LAYOUTS_cervia_top := $(CELL_GDS) $(ECO_BUILD)/cervia_slice/cervia_slice.gds

define eco_gds
$(ECO_BUILD)/$(1)/$(1).gds: $(ECO_BUILD)/$(1)/7_eco.odb flow/lib/gds.py $(filter $(BUILD)/%,$(ECO_LAYOUTS_$(1)))
	@echo "$(1) stepping b gds"
	@klayout -zz -r flow/lib/gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_LEFS_$(1))" -rd def_file=$(ECO_BUILD)/$(1)/7_eco.def \
	  -rd design=$(1) -rd layouts="$(ECO_LAYOUTS_$(1))" -rd black_boxes='fake.*' -rd out=$$@ \
	  > $(ECO_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/gds.log; exit 1; }
endef
$(eval $(call eco_gds,cervia_slice))
$(eval $(call eco_gds,cervia_top))

$(ECO_BUILD)/cervia_top/cervia_top.gds: $(ECO_BUILD)/cervia_slice/abstract.done

# the whole sign-off takes stepping b's configurations and layouts too
ECO_SIGNOFF_CONFIGS := cervia_slice_b cervia_top_b
ECO_SIGNOFF_GDS := $(ECO_BUILD)/cervia_slice/cervia_slice.gds $(ECO_BUILD)/cervia_top/cervia_top.gds

slice-eco: $(ECO_BUILD)/cervia_slice/7_eco.odb
slice-eco-abstract: $(ECO_BUILD)/cervia_slice/abstract.done
slice-eco-gds: $(ECO_BUILD)/cervia_slice/cervia_slice.gds
top-eco: $(ECO_BUILD)/cervia_top/7_eco.odb
top-eco-gds: $(ECO_BUILD)/cervia_top/cervia_top.gds

.PHONY: slice-eco slice-eco-abstract slice-eco-gds top-eco top-eco-gds
