# the 1.1 GHz speed grade: the same rtl built anew at 909 ps, in a build tree
# of its own, with release 1.0's outlines and pins. The top is built, timed
# and laid out on the grade's slice.
DIR_cervia_slice_g11 := $(GRADE_BUILD)/cervia_slice
DIR_cervia_top_g11 := $(GRADE_BUILD)/cervia_top
DESIGN_cervia_slice_g11 := cervia_slice
DESIGN_cervia_top_g11 := cervia_top
SETTINGS_cervia_slice_g11 := flow/cervia_slice_g11/setup.tcl flow/cervia_slice/setup.tcl
SETTINGS_cervia_top_g11 := flow/cervia_top_g11/setup.tcl flow/cervia_top/setup.tcl
NETLIST_cervia_slice_g11 := $(G11_SLICE_SYNTH_DIR)/cervia_slice.v
NETLIST_cervia_top_g11 := $(G11_TOP_SYNTH_DIR)/cervia_top.v
SDC_cervia_slice_g11 := constraints/cervia_slice_g11_func.sdc
SDC_cervia_top_g11 := constraints/cervia_top_g11_func.sdc

# release 1.0's views, whose outline and pins the grade keeps
RELEASED_SLICE_VIEW := $(BUILD)/cervia_slice/cervia_slice.lef
RELEASED_TOP_VIEW := $(HANDOFF)/a/cervia_top/cervia_top.lef
$(RELEASED_SLICE_VIEW): $(DIR_cervia_slice)/abstract.done

GRADE_FLOORPLAN := flow/lib/outline.tcl flow/lib/spares.tcl flow/lib/scan_swap.tcl flow/ball_order.tcl
SLICE_G11_FLOORPLAN := flow/cervia_slice_g11/floorplan.tcl flow/cervia_slice_g11/pdn.tcl \
  flow/cervia_slice/floorplan.tcl flow/cervia_slice/pdn.tcl $(GRADE_FLOORPLAN) $(RELEASED_SLICE_VIEW)
TOP_G11_FLOORPLAN := flow/cervia_top_g11/floorplan.tcl flow/cervia_top_g11/pdn.tcl \
  flow/cervia_top/floorplan.tcl flow/cervia_top/pdn.tcl flow/cervia_top/released_pins.txt $(GRADE_FLOORPLAN) $(RELEASED_TOP_VIEW) \
  $(DIR_cervia_slice_g11)/abstract.sum

$(eval $(call stage,cervia_slice_g11,1_floorplan,floorplan,$(SLICE_G11_FLOORPLAN)))
$(eval $(call stage,cervia_slice_g11,2_gplace,gplace,$(SCAN_STITCH),1_floorplan))
$(eval $(call stage,cervia_slice_g11,3_place,place,$(REPORT),2_gplace))
$(eval $(call stage,cervia_slice_g11,4_cts,cts,$(CLOCK_TREE) $(REPORT),3_place))
$(eval $(call stage,cervia_slice_g11,5_groute,groute,$(REPORT),4_cts))
$(eval $(call stage,cervia_slice_g11,6_route,route,$(REPORT),5_groute))
$(eval $(call abstract,cervia_slice_g11))

$(eval $(call stage,cervia_top_g11,1_floorplan,floorplan,$(TOP_G11_FLOORPLAN)))
$(eval $(call stage,cervia_top_g11,2_gplace,gplace,$(SCAN_STITCH),1_floorplan))
$(eval $(call stage,cervia_top_g11,3_place,place,$(REPORT),2_gplace))
$(eval $(call stage,cervia_top_g11,4_cts,cts,$(CLOCK_TREE) $(REPORT),3_place))
$(eval $(call stage,cervia_top_g11,5_groute,groute,$(REPORT),4_cts))
$(eval $(call stage,cervia_top_g11,6_route,route,$(REPORT),5_groute))

$(DIR_cervia_top_g11)/1_floorplan.odb: $(DIR_cervia_slice_g11)/abstract.done

# the closing ECO on the routed top, for flat timing and the drop-in arrivals
$(DIR_cervia_top_g11)/7_close.sum: $(DIR_cervia_top_g11)/6_route.odb runs/released_arrivals.txt FORCE
	$(call update_sum,$(FLOW_COMMON) $(SDC_cervia_top_g11) $(SETTINGS_cervia_top_g11) flow/lib/eco.tcl \
	  flow/lib/close_stage.tcl $(REPORT) runs/released_arrivals.txt $(DIR_cervia_top_g11)/6_route.sum)

$(DIR_cervia_top_g11)/7_close.odb: $(DIR_cervia_top_g11)/7_close.sum
	@echo "cervia_top_g11 7_close"
	@start=$$(date +%s); \
	LEVEL=cervia_top CONFIG=cervia_top_g11 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(@D) SDC_FILE=$(SDC_cervia_top_g11) \
	  $(PNR) flow/lib/close_stage.tcl > $(@D)/7_close.log 2>&1 || { tail -30 $(@D)/7_close.log; exit 1; }; \
	echo "7_close $$(( $$(date +%s) - start )) s" >> $(@D)/runtime.txt
	@grep -h "^close:" $(@D)/7_close.log
	@cat $(@D)/7_close.changes.rpt

# gds, with the grade's slice inside the grade's top
MACRO_LEFS_cervia_slice_g11 := $(MACRO_LEFS_cervia_slice)
MACRO_LEFS_cervia_top_g11 := $(filter-out $(BUILD)/cervia_slice/%,$(MACRO_LEFS_cervia_top)) $(DIR_cervia_slice_g11)/cervia_slice.lef
LAYOUTS_cervia_slice_g11 := $(CELL_GDS)
LAYOUTS_cervia_top_g11 := $(CELL_GDS) $(DIR_cervia_slice_g11)/cervia_slice.gds
$(eval $(call gds,cervia_slice_g11))

$(DIR_cervia_top_g11)/cervia_top.gds: $(DIR_cervia_top_g11)/7_close.odb flow/lib/gds.py $(filter $(BUILD)/%,$(LAYOUTS_cervia_top_g11))
	@echo "cervia_top_g11 gds"
	@klayout -zz -r flow/lib/gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_cervia_top_g11)" -rd def_file=$(DIR_cervia_top_g11)/7_close.def \
	  -rd design=cervia_top -rd layouts="$(LAYOUTS_cervia_top_g11)" -rd black_boxes='fake.*' -rd out=$@ \
	  > $(DIR_cervia_top_g11)/gds.log 2>&1 || { tail -20 $(DIR_cervia_top_g11)/gds.log; exit 1; }

$(DIR_cervia_top_g11)/cervia_top.gds: $(DIR_cervia_slice_g11)/abstract.done

# pictures of each level
define grade_picture
$(DIR_$(1))/$(3).png: $(DIR_$(1))/$(3).odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(DIR_$(1))/$(3).def \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" IMAGE=$$@ RESOLUTION=$(2) \
	  openroad -exit -no_init flow/lib/picture.tcl > $$@.log 2>&1
endef
$(eval $(call grade_picture,cervia_slice_g11,0.1,6_route))
$(eval $(call grade_picture,cervia_top_g11,0.5,7_close))

g11-slice-floorplan: $(DIR_cervia_slice_g11)/1_floorplan.odb
g11-slice-gplace: $(DIR_cervia_slice_g11)/2_gplace.odb
g11-slice-place: $(DIR_cervia_slice_g11)/3_place.odb
g11-slice-cts: $(DIR_cervia_slice_g11)/4_cts.odb
g11-slice-groute: $(DIR_cervia_slice_g11)/5_groute.odb
g11-slice-route: $(DIR_cervia_slice_g11)/6_route.odb
g11-slice-abstract: $(DIR_cervia_slice_g11)/abstract.done
g11-slice-gds: $(DIR_cervia_slice_g11)/cervia_slice.gds
g11-slice-picture: $(DIR_cervia_slice_g11)/6_route.png
g11-top-floorplan: $(DIR_cervia_top_g11)/1_floorplan.odb
g11-top-gplace: $(DIR_cervia_top_g11)/2_gplace.odb
g11-top-place: $(DIR_cervia_top_g11)/3_place.odb
g11-top-cts: $(DIR_cervia_top_g11)/4_cts.odb
g11-top-groute: $(DIR_cervia_top_g11)/5_groute.odb
g11-top-route: $(DIR_cervia_top_g11)/6_route.odb
g11-top-close: $(DIR_cervia_top_g11)/7_close.odb
g11-top-gds: $(DIR_cervia_top_g11)/cervia_top.gds
g11-top-picture: $(DIR_cervia_top_g11)/7_close.png
g11: g11-slice-gds g11-top-gds

.PHONY: g11 g11-slice-floorplan g11-slice-gplace g11-slice-place g11-slice-cts g11-slice-groute g11-slice-route \
  g11-slice-abstract g11-slice-gds g11-slice-picture g11-top-floorplan g11-top-gplace g11-top-place g11-top-cts \
  g11-top-groute g11-top-route g11-top-close g11-top-gds g11-top-picture

# the whole sign-off takes the grade's configurations and layouts too
GRADE_SIGNOFF_CONFIGS := cervia_slice_g11 cervia_top_g11
GRADE_SIGNOFF_GDS := $(DIR_cervia_slice_g11)/cervia_slice.gds $(DIR_cervia_top_g11)/cervia_top.gds
