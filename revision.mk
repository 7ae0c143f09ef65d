# The repair budget interrupt of the grade's top. cervia_top_g11_a1 lays the
# revision's netlist out anew with the grade's settings and places the top's
# spare cells by reach on the routed result. cervia_top_g11_m1, the patch of
# release 1.1's routed top on its spare cells by metal only, missed; its rules
# stay here, outside the whole run, and its record stands at commit 7bffab0.
DIR_cervia_top_g11_m1 := $(M1_BUILD)/cervia_top
DIR_cervia_top_g11_a1 := $(BUILD)/g11_a1/cervia_top
PATCH_INPUTS := $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/patch.tcl $(REPORT) $(SETTINGS_cervia_top_g11) \
  flow/cervia_top_g11_m1/setup.tcl flow/cervia_top_g11_m1/patch.tcl $(SDC_cervia_top_g11) \
  $(DIR_cervia_top_g11)/6_route.sum $(DIR_cervia_slice_g11)/abstract.sum

# the full mask set: the grade's stages on the revision's netlist
DESIGN_cervia_top_g11_a1 := cervia_top
SETTINGS_cervia_top_g11_a1 := flow/cervia_top_g11_a1/setup.tcl $(SETTINGS_cervia_top_g11)
NETLIST_cervia_top_g11_a1 := $(M1_TOP_SYNTH_DIR)/cervia_top.v
SDC_cervia_top_g11_a1 := $(SDC_cervia_top_g11)
TOP_A1_FLOORPLAN := flow/cervia_top_g11_a1/floorplan.tcl flow/cervia_top_g11_a1/pdn.tcl $(TOP_G11_FLOORPLAN)

$(eval $(call stage,cervia_top_g11_a1,1_floorplan,floorplan,$(TOP_A1_FLOORPLAN)))
$(eval $(call stage,cervia_top_g11_a1,2_gplace,gplace,$(SCAN_STITCH),1_floorplan))
$(eval $(call stage,cervia_top_g11_a1,3_place,place,$(REPORT),2_gplace))
$(eval $(call stage,cervia_top_g11_a1,4_cts,cts,$(CLOCK_TREE) $(REPORT),3_place))
$(eval $(call stage,cervia_top_g11_a1,5_groute,groute,$(REPORT),4_cts))
$(eval $(call stage,cervia_top_g11_a1,6_route,route,$(REPORT),5_groute))

$(DIR_cervia_top_g11_a1)/1_floorplan.odb: $(DIR_cervia_slice_g11)/abstract.done

# the spare plan's clusters on the routed top, every layer
A1_SPARE_INPUTS := $(FLOW_COMMON) $(SETTINGS_cervia_top_g11_a1) flow/lib/eco.tcl flow/lib/spare_stage.tcl \
  flow/lib/spare_plan.tcl $(SDC_cervia_top_g11_a1)
$(DIR_cervia_top_g11_a1)/7_spares.sum: $(DIR_cervia_top_g11_a1)/6_route.odb $(DIR_cervia_top_g11_a1)/spare_plan.txt FORCE
	$(call update_sum,$(A1_SPARE_INPUTS) $(DIR_cervia_top_g11_a1)/6_route.sum $(DIR_cervia_top_g11_a1)/spare_plan.txt)

$(DIR_cervia_top_g11_a1)/7_spares.odb: $(DIR_cervia_top_g11_a1)/7_spares.sum
	@echo "cervia_top_g11_a1 7_spares"
	@start=$$(date +%s); \
	LEVEL=cervia_top CONFIG=cervia_top_g11_a1 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(@D) SDC_FILE=$(SDC_cervia_top_g11_a1) \
	  $(PNR) flow/lib/spare_stage.tcl > $(@D)/7_spares.log 2>&1 || { tail -20 $(@D)/7_spares.log; exit 1; }; \
	echo "7_spares $$(( $$(date +%s) - start )) s" >> $(@D)/runtime.txt
	@grep -h "^spare" $(@D)/7_spares.log

# configuration, settings besides the metal-only revision's
define patch_stage
$(DIR_$(1))/7_patch.sum: $(DIR_cervia_top_g11)/6_route.odb $(2) FORCE
	$$(call update_sum,$(PATCH_INPUTS) $(2))

$(DIR_$(1))/7_patch.odb: $(DIR_$(1))/7_patch.sum
	@echo "$(1) 7_patch"
	@cp $(DIR_cervia_top_g11)/6_route.odb $(DIR_$(1))/6_route.odb
	@start=$$$$(date +%s); \
	LEVEL=cervia_top CONFIG=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_$(1)) SDC_FILE=$(SDC_cervia_top_g11) \
	  $(PNR) flow/lib/patch.tcl > $(DIR_$(1))/7_patch.log 2>&1 \
	  || { grep -h "^STOP\|^reach" $(DIR_$(1))/7_patch.record; tail -5 $(DIR_$(1))/7_patch.log; exit 1; }; \
	echo "7_patch $$$$(( $$$$(date +%s) - start )) s" >> $(DIR_$(1))/runtime.txt
	@grep -h "^reach\|^cells" $(DIR_$(1))/7_patch.record
endef
$(eval $(call patch_stage,cervia_top_g11_m1,$(DIR_cervia_top_g11_m1)/layered.txt))

# the nets on the layers that the metal-only patch keeps
$(DIR_cervia_top_g11_m1)/layered.txt: $(DIR_cervia_top_g11)/6_route.odb flow/lib/hold_nets.py flow/cervia_top_g11_m1/setup.tcl
	@mkdir -p $(@D)
	python3 flow/lib/hold_nets.py layered --def $(DIR_cervia_top_g11)/6_route.def \
	  --layers $$(sed -n 's/^set patch_kept_layers {\(.*\)}/\1/p' flow/cervia_top_g11_m1/setup.tcl) --out $@

# The metal-only patch's route: its nets free and every other net special in
# a scratch DEF, routed there, and spliced back into the patched DEF.
M1_ROUTE_INPUTS := flow/lib/hold_nets.py flow/lib/patch_route.tcl flow/lib/patch_final.tcl
$(DIR_cervia_top_g11_m1)/7_route.sum: $(DIR_cervia_top_g11_m1)/7_patch.odb FORCE
	$(call update_sum,$(M1_ROUTE_INPUTS) $(DIR_cervia_top_g11_m1)/7_patch.sum)

$(DIR_cervia_top_g11_m1)/7_route.odb: $(DIR_cervia_top_g11_m1)/7_route.sum
	@echo "cervia_top_g11_m1 7_route"
	@python3 flow/lib/hold_nets.py scratch --def $(DIR_cervia_top_g11_m1)/7_patch.def \
	  --nets $(DIR_cervia_top_g11_m1)/7_patch.nets --lef $(TECH_LEF) --out $(DIR_cervia_top_g11_m1)/7_patch.scratch.def
	@for step in patch_route patch_final; do \
	  LEVEL=cervia_top CONFIG=cervia_top_g11_m1 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_cervia_top_g11_m1) \
	    SDC_FILE=$(SDC_cervia_top_g11) $(PNR) flow/lib/$$step.tcl > $(DIR_cervia_top_g11_m1)/$$step.log 2>&1 \
	    || { tail -20 $(DIR_cervia_top_g11_m1)/$$step.log; exit 1; }; \
	  if [ $$step = patch_route ]; then \
	    python3 flow/lib/hold_nets.py splice --def $(DIR_cervia_top_g11_m1)/7_patch.def \
	      --nets $(DIR_cervia_top_g11_m1)/7_patch.nets --routed $(DIR_cervia_top_g11_m1)/7_patch.routed.def \
	      --out $(DIR_cervia_top_g11_m1)/7_route.def || exit 1; \
	  fi; \
	done
	@grep -h "Number of violations" $(DIR_cervia_top_g11_m1)/patch_route.log | tail -1

$(DIR_cervia_top_g11_m1)/cervia_top.gds: $(DIR_cervia_top_g11_m1)/7_route.odb flow/lib/gds.py \
  $(filter $(BUILD)/%,$(LAYOUTS_cervia_top_g11)) $(DIR_cervia_slice_g11)/abstract.done
	@echo "cervia_top_g11_m1 gds"
	@klayout -zz -r flow/lib/gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_cervia_top_g11)" -rd def_file=$(DIR_cervia_top_g11_m1)/7_route.def \
	  -rd design=cervia_top -rd layouts="$(LAYOUTS_cervia_top_g11)" -rd black_boxes='fake.*' -rd out=$@ \
	  > $(DIR_cervia_top_g11_m1)/gds.log 2>&1 || { tail -20 $(DIR_cervia_top_g11_m1)/gds.log; exit 1; }

# gds of the full mask set, with the grade's slice inside
$(DIR_cervia_top_g11_a1)/cervia_top.gds: $(DIR_cervia_top_g11_a1)/7_spares.odb flow/lib/gds.py \
  $(filter $(BUILD)/%,$(LAYOUTS_cervia_top_g11)) $(DIR_cervia_slice_g11)/abstract.done
	@echo "cervia_top_g11_a1 gds"
	@klayout -zz -r flow/lib/gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_cervia_top_g11)" -rd def_file=$(DIR_cervia_top_g11_a1)/7_spares.def \
	  -rd design=cervia_top -rd layouts="$(LAYOUTS_cervia_top_g11)" -rd black_boxes='fake.*' -rd out=$@ \
	  > $(DIR_cervia_top_g11_a1)/gds.log 2>&1 || { tail -20 $(DIR_cervia_top_g11_a1)/gds.log; exit 1; }

# the whole top, and the metal-only patch's cells and wires
$(DIR_cervia_top_g11_a1)/7_spares.png: $(DIR_cervia_top_g11_a1)/7_spares.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(DIR_cervia_top_g11_a1)/7_spares.def \
	  MACRO_LEFS="$(MACRO_LEFS_cervia_top_g11)" IMAGE=$@ RESOLUTION=0.5 \
	  openroad -exit -no_init flow/lib/picture.tcl > $@.log 2>&1

# configuration, final stage, nets, lit cells, window (um)
define patch_picture
$(DIR_$(1))/patch.png: $(DIR_$(1))/$(2).odb flow/lib/patch_picture.py
	klayout -zz -r flow/lib/patch_picture.py -rd def_file=$(DIR_$(1))/$(2).def -rd lefs="$(CELL_LEFS)" \
	  -rd nets=$(3) -rd cells="$(4)" -rd window="$(5)" -rd out=$$@ > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef
$(eval $(call patch_picture,cervia_top_g11_m1,7_route,$(DIR_cervia_top_g11_m1)/7_patch.nets,spare_0_* spare_4_* spare_6_*,130 100 420 140))

# the patch must stop on logic that no spare cell provides; its folder sits
# where the settings find the grade's slice views
BAD_PATCH_DIR := $(BUILD)/bad_patch/cervia_top
bad-patch-no-spare: $(DIR_cervia_top_g11)/6_route.odb
	@mkdir -p $(BAD_PATCH_DIR)
	@cp $< $(BAD_PATCH_DIR)/6_route.odb
	$(call run_bad_case,$@,LEVEL=cervia_top CONFIG=cervia_top_g11_m1 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BAD_PATCH_DIR) \
	  SDC_FILE=$(SDC_cervia_top_g11) PATCH_SETTINGS=tests/cases/patch_no_spare.tcl $(PNR) flow/lib/patch.tcl,^patch: no spare cell)

m1-patch: $(DIR_cervia_top_g11_m1)/7_patch.odb
m1-route: $(DIR_cervia_top_g11_m1)/7_route.odb
m1-gds: $(DIR_cervia_top_g11_m1)/cervia_top.gds
a1-route: $(DIR_cervia_top_g11_a1)/6_route.odb
a1-spares: $(DIR_cervia_top_g11_a1)/7_spares.odb
a1-gds: $(DIR_cervia_top_g11_a1)/cervia_top.gds
a1-picture: $(DIR_cervia_top_g11_a1)/7_spares.png
m1-picture: $(DIR_cervia_top_g11_m1)/patch.png

.PHONY: m1-patch m1-route m1-gds m1-picture a1-route a1-spares a1-gds a1-picture bad-patch-no-spare

all: a1-gds

# The metal-only revision missed and no delivered layout takes it: its
# layout, checks and sign-off stay out of the whole run, and its record
# stands at commit 7bffab0. The full mask set reads the same synthesized
# netlist as its equivalence reference.
REVISION_SIGNOFF_CONFIGS := cervia_top_g11_a1
REVISION_SIGNOFF_GDS := $(DIR_cervia_top_g11_a1)/cervia_top.gds $(M1_TOP_SYNTH_DIR)/cervia_top.v

# the revision's own checks, whose rules follow the project's checks
REVISION_CHECKS := check-flat-timing-a1 check-scan-a1 check-latency-netlist-a1 check-xprop-netlist-a1 check-drop-in-top-a1 \
  check-cases-m1 bad-cases-m1-on-1.1 check-revision-mutants equiv-cervia_top_g11_m1 \
  equiv-cervia_top_g11_a1-routed check-spare-reach-a1 record-spare-reach-slice check-budget-proof
