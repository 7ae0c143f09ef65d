include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SHELL := /bin/bash

# a stage runs again when the content of its inputs changes, not their dates:
# each stage keeps a sum of its inputs and of the sum of the stage before it
define update_sum
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

# configuration, stage, script, files read besides the common ones, previous
# stage. A configuration builds its level (DESIGN_) in its own folder (DIR_)
# with its own netlist, constraints and settings.
define stage
$(DIR_$(1))/$(2).sum: $(if $(5),$(DIR_$(1))/$(5).odb,$(NETLIST_$(1))) $(4) FORCE
	$$(call update_sum,$(FLOW_COMMON) $(SDC_$(1)) $(SETTINGS_$(1)) flow/lib/$(3).tcl $(4) \
	  $(if $(5),$(DIR_$(1))/$(5).sum,$(NETLIST_$(1))))

$(DIR_$(1))/$(2).odb: $(DIR_$(1))/$(2).sum
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	LEVEL=$(DESIGN_$(1)) CONFIG=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_$(1)) NETLIST=$(NETLIST_$(1)) \
	  SDC_FILE=$(SDC_$(1)) PNR_HOOKS=tools/hooks $(PNR) flow/lib/$(3).tcl > $(DIR_$(1))/$(2).log 2>&1 \
	  || { tail -30 $(DIR_$(1))/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(DIR_$(1))/runtime.txt
endef

FLOW_COMMON := flow/lib/setup.tcl
DIR_cervia_slice := $(BUILD)/cervia_slice
DIR_cervia_top := $(BUILD)/cervia_top
DESIGN_cervia_slice := cervia_slice
DESIGN_cervia_top := cervia_top
SETTINGS_cervia_slice := flow/cervia_slice/setup.tcl
SETTINGS_cervia_top := flow/cervia_top/setup.tcl
NETLIST_cervia_slice := $(BUILD)/cervia_slice/synth/cervia_slice.v
NETLIST_cervia_top := $(BUILD)/cervia_top/synth/cervia_top.v
SDC_cervia_slice := constraints/cervia_slice_func.sdc
SDC_cervia_top := constraints/cervia_top_func.sdc

SLICE_FLOORPLAN := flow/cervia_slice/floorplan.tcl flow/cervia_slice/pdn.tcl flow/lib/scan_swap.tcl flow/ball_order.tcl
SCAN_STITCH := flow/lib/scan_stitch.tcl
REPORT := flow/lib/report.tcl
CLOCK_TREE := flow/lib/clock.tcl flow/lib/clock_trim.tcl tools/hooks/clock.tcl

$(eval $(call stage,cervia_slice,1_floorplan,floorplan,$(SLICE_FLOORPLAN)))
$(eval $(call stage,cervia_slice,2_gplace,gplace,$(SCAN_STITCH),1_floorplan))
$(eval $(call stage,cervia_slice,3_place,place,$(REPORT),2_gplace))
$(eval $(call stage,cervia_slice,4_cts,cts,$(CLOCK_TREE) $(REPORT),3_place))
$(eval $(call stage,cervia_slice,5_groute,groute,$(REPORT),4_cts))
$(eval $(call stage,cervia_slice,6_route,route,$(REPORT),5_groute))

# the ball order comes from the interface manual
flow/ball_order.tcl: doc/interface.rst flow/make_ball_order.py
	python3 flow/make_ball_order.py --spec doc/interface.rst --out $@

# the slice's abstract for the top, one corner a session, from an SDC without
# driving cells (their delay would be counted into every arc of the view)
ABSTRACT_SOURCE ?= 6_route
SLICE_CORNERS := slow typical fast
SLICE_VIEWS := $(addprefix $(BUILD)/cervia_slice/,cervia_slice.lef $(foreach corner,$(SLICE_CORNERS),cervia_slice_$(corner).lib))

# configuration of a slice
define abstract
$(DIR_$(1))/abstract.sdc: $(SDC_$(1)) FORCE
	@mkdir -p $$(@D)
	@grep -v set_driving_cell $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(DIR_$(1))/abstract.sum: $(DIR_$(1))/$(ABSTRACT_SOURCE).odb $(DIR_$(1))/abstract.sdc FORCE
	$$(call update_sum,$(FLOW_COMMON) flow/lib/abstract.tcl $(DIR_$(1))/abstract.sdc $(DIR_$(1))/$(ABSTRACT_SOURCE).sum)

$(DIR_$(1))/abstract.done: $(DIR_$(1))/abstract.sum
	@echo "$(1) abstract from $(ABSTRACT_SOURCE)"
	@for corner in $(SLICE_CORNERS); do \
	  LEVEL=cervia_slice CONFIG=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_$(1)) CORNER=$$$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_FILE=$(DIR_$(1))/abstract.sdc \
	    $(PNR) flow/lib/abstract.tcl > $(DIR_$(1))/abstract_$$$$corner.log 2>&1 \
	    || { tail -30 $(DIR_$(1))/abstract_$$$$corner.log; exit 1; }; \
	done
	@touch $$@
endef

$(eval $(call abstract,cervia_slice))

TOP_FLOORPLAN := flow/cervia_top/floorplan.tcl flow/cervia_top/pdn.tcl flow/cervia_top/released_pins.txt flow/lib/scan_swap.tcl flow/ball_order.tcl \
  $(BUILD)/cervia_slice/abstract.sum

$(eval $(call stage,cervia_top,1_floorplan,floorplan,$(TOP_FLOORPLAN)))
$(eval $(call stage,cervia_top,2_gplace,gplace,$(SCAN_STITCH),1_floorplan))
$(eval $(call stage,cervia_top,3_place,place,$(REPORT),2_gplace))
$(eval $(call stage,cervia_top,4_cts,cts,$(CLOCK_TREE) $(REPORT),3_place))
$(eval $(call stage,cervia_top,5_groute,groute,$(REPORT),4_cts))
$(eval $(call stage,cervia_top,6_route,route,$(REPORT),5_groute))

$(BUILD)/cervia_top/1_floorplan.odb: $(BUILD)/cervia_slice/abstract.done

slice-abstract: $(BUILD)/cervia_slice/abstract.done
top-floorplan: $(BUILD)/cervia_top/1_floorplan.odb
top-gplace: $(BUILD)/cervia_top/2_gplace.odb
top-place: $(BUILD)/cervia_top/3_place.odb
top-cts: $(BUILD)/cervia_top/4_cts.odb
top-groute: $(BUILD)/cervia_top/5_groute.odb
top-route: $(BUILD)/cervia_top/6_route.odb
top-gds: $(BUILD)/cervia_top/cervia_top.gds
top-picture: $(BUILD)/cervia_top/6_route.png

slice-floorplan: $(BUILD)/cervia_slice/1_floorplan.odb
slice-gplace: $(BUILD)/cervia_slice/2_gplace.odb
slice-place: $(BUILD)/cervia_slice/3_place.odb
slice-cts: $(BUILD)/cervia_slice/4_cts.odb
slice-groute: $(BUILD)/cervia_slice/5_groute.odb
slice-route: $(BUILD)/cervia_slice/6_route.odb
slice-gds: $(BUILD)/cervia_slice/cervia_slice.gds

# pictures
MACRO_LEFS_cervia_slice := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeram7_128x64.lef)
MACRO_LEFS_cervia_top := $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_128x64.lef fakeram7_256x32.lef) \
  $(BUILD)/cervia_slice/cervia_slice.lef

$(BUILD)/%.png: $(BUILD)/%.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$*.def \
	  MACRO_LEFS="$(MACRO_LEFS_$(patsubst %/,%,$(dir $*)))" IMAGE=$@ RESOLUTION=$(if $(findstring cervia_top,$*),0.5,0.1) \
	  openroad -exit -no_init flow/lib/picture.tcl > $(BUILD)/$*.png.log 2>&1

slice-picture: $(BUILD)/cervia_slice/6_route.png

# gds: the kit's cells, and the routed slice inside the top; the memories have
# no layout and stay empty, which the sign-off takes as black boxes
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUTS_cervia_slice := $(CELL_GDS)
LAYOUTS_cervia_top := $(CELL_GDS) $(BUILD)/cervia_slice/cervia_slice.gds

define gds
$(DIR_$(1))/$(DESIGN_$(1)).gds: $(DIR_$(1))/6_route.odb flow/lib/gds.py $(filter $(BUILD)/%,$(LAYOUTS_$(1)))
	@echo "$(1) gds"
	@klayout -zz -r flow/lib/gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))" -rd def_file=$(DIR_$(1))/6_route.def \
	  -rd design=$(DESIGN_$(1)) -rd layouts="$(LAYOUTS_$(1))" -rd black_boxes='fake.*' -rd out=$$@ \
	  > $(DIR_$(1))/gds.log 2>&1 || { tail -20 $(DIR_$(1))/gds.log; exit 1; }
endef
$(eval $(call gds,cervia_slice))
$(eval $(call gds,cervia_top))

# floorplan and scan targets on the placed slice
slice-check: $(BUILD)/cervia_slice/3_place.odb
	python3 flow/check_floorplan.py --level cervia_slice --def $(BUILD)/cervia_slice/3_place.def \
	  --chains $(BUILD)/cervia_slice/scan_chains.txt

top-check: $(BUILD)/cervia_top/3_place.odb
	python3 flow/check_floorplan.py --level cervia_top --def $(BUILD)/cervia_top/3_place.def \
	  --chains $(BUILD)/cervia_top/scan_chains.txt --lef $(BUILD)/cervia_slice/cervia_slice.lef

# the same check must reject settings that break the targets
slice-check-bad: $(BUILD)/cervia_slice/3_place.odb
	! python3 flow/check_floorplan.py --level cervia_slice --def $(BUILD)/cervia_slice/3_place.def \
	  --chains $(BUILD)/cervia_slice/scan_chains.txt --settings tests/cases/slice_setup_bad_layers.tcl

# slice through global placement, with the checks that gate a landing
ci-flow: $(BUILD)/cervia_slice/2_gplace.odb
	LEVEL=cervia_slice PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/cervia_slice SDC_FILE=$(SDC_cervia_slice) \
	  $(PNR) flow/lib/ci_checks.tcl > $(BUILD)/cervia_slice/ci_checks.log 2>&1 \
	  || { tail -30 $(BUILD)/cervia_slice/ci_checks.log; exit 1; }
	python3 flow/check_floorplan.py --level cervia_slice --def $(BUILD)/cervia_slice/2_gplace.def \
	  --chains $(BUILD)/cervia_slice/scan_chains.txt --unlegalized

FORCE:

.PHONY: FORCE slice-abstract top-floorplan top-gplace top-place top-cts top-groute top-route top-gds top-picture slice-floorplan slice-gplace slice-place slice-cts slice-groute slice-route slice-gds slice-picture slice-check top-check slice-check-bad ci-flow

include eco.mk

# the grade's top ends with a closing ECO after routing (grade.mk)
FINAL_cervia_top_g11 := 7_close

include handoff.mk

include grade.mk

include revision.mk

include checks.mk

include checks_gds.mk

include revision_checks.mk

include spares.mk

include trials.mk

.DEFAULT_GOAL := all
