# Release 1.2: the repair budget interrupt, patched into release 1.1's routed
# top. cervia_top_g11_m1 maps the patch onto the spare cells, metal only;
# cervia_top_g11_a1 lays the same logic on new cells beside it, and changes
# every layer. Both are timed on the grade's slice views.
DIR_cervia_top_g11_m1 := $(M1_BUILD)/cervia_top
DIR_cervia_top_g11_a1 := $(BUILD)/g11_a1/cervia_top
PATCH_INPUTS := $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/patch.tcl $(REPORT) $(SETTINGS_cervia_top_g11) \
  flow/cervia_top_g11_m1/setup.tcl flow/cervia_top_g11_m1/patch.tcl $(SDC_cervia_top_g11) \
  $(DIR_cervia_top_g11)/6_route.sum $(DIR_cervia_slice_g11)/abstract.sum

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
$(eval $(call patch_stage,cervia_top_g11_a1,flow/cervia_top_g11_a1/setup.tcl flow/cervia_top_g11_a1/patch.tcl \
  flow/lib/spare_plan.tcl $(DIR_cervia_top_g11_a1)/spare_plan.txt))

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

# gds of the revision on every layer, with the grade's slice inside
$(DIR_cervia_top_g11_a1)/cervia_top.gds: $(DIR_cervia_top_g11_a1)/7_patch.odb flow/lib/gds.py \
  $(filter $(BUILD)/%,$(LAYOUTS_cervia_top_g11)) $(DIR_cervia_slice_g11)/abstract.done
	@echo "cervia_top_g11_a1 gds"
	@klayout -zz -r flow/lib/gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_cervia_top_g11)" -rd def_file=$(DIR_cervia_top_g11_a1)/7_patch.def \
	  -rd design=cervia_top -rd layouts="$(LAYOUTS_cervia_top_g11)" -rd black_boxes='fake.*' -rd out=$@ \
	  > $(DIR_cervia_top_g11_a1)/gds.log 2>&1 || { tail -20 $(DIR_cervia_top_g11_a1)/gds.log; exit 1; }

# the whole top, and each patch's cells and wires
$(DIR_cervia_top_g11_a1)/7_patch.png: $(DIR_cervia_top_g11_a1)/7_patch.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(DIR_cervia_top_g11_a1)/7_patch.def \
	  MACRO_LEFS="$(MACRO_LEFS_cervia_top_g11)" IMAGE=$@ RESOLUTION=0.5 \
	  openroad -exit -no_init flow/lib/picture.tcl > $@.log 2>&1

# configuration, final stage, nets, lit cells, window (um)
define patch_picture
$(DIR_$(1))/patch.png: $(DIR_$(1))/$(2).odb flow/lib/patch_picture.py
	klayout -zz -r flow/lib/patch_picture.py -rd def_file=$(DIR_$(1))/$(2).def -rd lefs="$(CELL_LEFS)" \
	  -rd nets=$(3) -rd cells="$(4)" -rd window="$(5)" -rd out=$$@ > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef
$(eval $(call patch_picture,cervia_top_g11_m1,7_route,$(DIR_cervia_top_g11_m1)/7_patch.nets,spare_0_* spare_4_* spare_6_*,130 100 420 140))
$(eval $(call patch_picture,cervia_top_g11_a1,7_patch,$(DIR_cervia_top_g11_a1)/7_patch.nets,patch_* u_top_regs.irq_*[[]2[]]*,240 108 280 134))

m1-patch: $(DIR_cervia_top_g11_m1)/7_patch.odb
m1-route: $(DIR_cervia_top_g11_m1)/7_route.odb
m1-gds: $(DIR_cervia_top_g11_m1)/cervia_top.gds
a1-patch: $(DIR_cervia_top_g11_a1)/7_patch.odb
a1-gds: $(DIR_cervia_top_g11_a1)/cervia_top.gds
a1-picture: $(DIR_cervia_top_g11_a1)/7_patch.png $(DIR_cervia_top_g11_a1)/patch.png
m1-picture: $(DIR_cervia_top_g11_m1)/patch.png

.PHONY: m1-patch m1-route m1-gds m1-picture a1-patch a1-gds a1-picture bad-patch-no-spare

all: m1-gds a1-gds

# both read the revision's synthesized netlist as their equivalence reference
REVISION_SIGNOFF_CONFIGS := cervia_top_g11_m1 cervia_top_g11_a1
REVISION_SIGNOFF_GDS := $(DIR_cervia_top_g11_m1)/cervia_top.gds $(DIR_cervia_top_g11_a1)/cervia_top.gds \
  $(M1_TOP_SYNTH_DIR)/cervia_top.v

# the revision's own checks, whose rules follow the project's checks
REVISION_CHECKS := check-flat-timing-a1 check-scan-a1 check-latency-netlist-a1 check-xprop-netlist-a1 check-drop-in-top-a1 \
  check-drop-in-top-m1 check-cases-m1 bad-cases-m1-on-1.1 check-revision-mutants equiv-cervia_top_g11_m1 \
  equiv-cervia_top_g11_m1-routed \
  equiv-cervia_top_g11_a1-routed check-spare-reach-a1 record-spare-reach-slice check-budget-proof
