# Routed trials of the top's spare plan, metal-only on the kept layers as
# release 1.2's metal-only form: runs with their records, not releases, and
# outside the sign-off.
TRIAL_BUILD := $(BUILD)
DIR_cervia_top_g11_t0 := $(TRIAL_BUILD)/g11_t0/cervia_top
DIR_cervia_top_g11_ta := $(TRIAL_BUILD)/g11_ta/cervia_top
DIR_cervia_top_g11_ta0 := $(TRIAL_BUILD)/g11_ta0/cervia_top
DIR_cervia_top_g11_tb := $(TRIAL_BUILD)/g11_tb/cervia_top
KEPT_LAYERS = $(shell sed -n 's/^set patch_kept_layers {\(.*\)}/\1/p' flow/cervia_top_g11_m1/setup.tcl)

# release 1.1's top with the plan's clusters alone, every layer
$(DIR_cervia_top_g11_t0)/7_spares.sum: $(DIR_cervia_top_g11)/6_route.odb $(DIR_cervia_top_g11_a1)/spare_plan.txt FORCE
	$(call update_sum,$(FLOW_COMMON) flow/lib/eco.tcl flow/lib/spare_stage.tcl flow/lib/spare_plan.tcl \
	  flow/cervia_top_g11_t0/setup.tcl flow/cervia_top_g11_a1/setup.tcl $(DIR_cervia_top_g11)/6_route.sum \
	  $(DIR_cervia_top_g11_a1)/spare_plan.txt)

$(DIR_cervia_top_g11_t0)/7_spares.odb: $(DIR_cervia_top_g11_t0)/7_spares.sum
	@echo "cervia_top_g11_t0 7_spares"
	@cp $(DIR_cervia_top_g11)/6_route.odb $(@D)/6_route.odb
	@LEVEL=cervia_top CONFIG=cervia_top_g11_t0 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(@D) SDC_FILE=$(SDC_cervia_top_g11) \
	  $(PNR) flow/lib/spare_stage.tcl > $(@D)/7_spares.log 2>&1 || { tail -20 $(@D)/7_spares.log; exit 1; }
	@grep -h "^spare" $(@D)/7_spares.log

# The next plan: the same query and rules, with the full clusters within a
# quarter of a tap buffer's hop of every tap point, and its own base.
DIR_next_plan := $(TRIAL_BUILD)/g11_a1_next
DIR_cervia_top_g11_t0n := $(TRIAL_BUILD)/g11_t0n/cervia_top
DIR_cervia_top_g11_tan := $(TRIAL_BUILD)/g11_tan/cervia_top
$(DIR_next_plan)/spare_plan.txt: $(DIR_cervia_top_g11_a1_logic)/7_patch.spares.tsv flow/lib/spare_reach.py \
  flow/cervia_top_g11_a1/setup.tcl
	@mkdir -p $(@D)
	@$(SPARE_REACH) plan --query $< --liberty $(SPARE_LIBS) --masters $(call spare_masters,cluster) \
	  --tap-masters $(call spare_masters,tap) --hop-masters $(call spare_masters,hop) --serve 0.25 \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --first 8 --out $@.tmp > $(@D)/spare_plan.log 2>&1 \
	  || { tail -20 $(@D)/spare_plan.log; exit 1; }
	@tail -1 $(@D)/spare_plan.log
	@mv $@.tmp $@

$(DIR_cervia_top_g11_t0n)/7_spares.sum: $(DIR_cervia_top_g11)/6_route.odb $(DIR_next_plan)/spare_plan.txt FORCE
	$(call update_sum,$(FLOW_COMMON) flow/lib/eco.tcl flow/lib/spare_stage.tcl flow/lib/spare_plan.tcl \
	  flow/cervia_top_g11_t0n/setup.tcl flow/cervia_top_g11_a1/setup.tcl $(DIR_cervia_top_g11)/6_route.sum \
	  $(DIR_next_plan)/spare_plan.txt)

$(DIR_cervia_top_g11_t0n)/7_spares.odb: $(DIR_cervia_top_g11_t0n)/7_spares.sum
	@echo "cervia_top_g11_t0n 7_spares"
	@cp $(DIR_cervia_top_g11)/6_route.odb $(@D)/6_route.odb
	@LEVEL=cervia_top CONFIG=cervia_top_g11_t0n PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(@D) SDC_FILE=$(SDC_cervia_top_g11) \
	  $(PNR) flow/lib/spare_stage.tcl > $(@D)/7_spares.log 2>&1 || { tail -20 $(@D)/7_spares.log; exit 1; }
	@grep -h "^spare" $(@D)/7_spares.log

# a trial: configuration, start folder and stage
define trial
$(DIR_$(1))/layered.txt: $(2)/$(3).odb flow/lib/hold_nets.py flow/cervia_top_g11_m1/setup.tcl
	@mkdir -p $$(@D)
	@python3 flow/lib/hold_nets.py layered --def $(2)/$(3).def --layers $$(KEPT_LAYERS) --out $$@

$(DIR_$(1))/7_patch.sum: $(DIR_$(1))/layered.txt FORCE
	$$(call update_sum,$(PATCH_INPUTS) flow/$(1)/setup.tcl flow/$(1)/patch.tcl flow/cervia_top_g11_ta/patch.tcl $(2)/$(3).odb)

$(DIR_$(1))/7_patch.odb: $(DIR_$(1))/7_patch.sum
	@echo "$(1) 7_patch"
	@cp $(2)/$(3).odb $(DIR_$(1))/6_route.odb
	@LEVEL=cervia_top CONFIG=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_$(1)) SDC_FILE=$(SDC_cervia_top_g11) \
	  $(PNR) flow/lib/patch.tcl > $(DIR_$(1))/7_patch.log 2>&1 \
	  || { grep -h "^STOP\|^reach" $(DIR_$(1))/7_patch.record; tail -5 $(DIR_$(1))/7_patch.log; exit 1; }
	@grep -h "^reach" $(DIR_$(1))/7_patch.record

$(DIR_$(1))/7_route.odb: $(DIR_$(1))/7_patch.odb $(M1_ROUTE_INPUTS)
	@echo "$(1) 7_route"
	@python3 flow/lib/hold_nets.py scratch --def $(DIR_$(1))/7_patch.def \
	  --nets $(DIR_$(1))/7_patch.nets --lef $(TECH_LEF) --out $(DIR_$(1))/7_patch.scratch.def
	@for step in patch_route patch_final; do \
	  LEVEL=cervia_top CONFIG=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_$(1)) \
	    SDC_FILE=$(SDC_cervia_top_g11) $(PNR) flow/lib/$$$$step.tcl > $(DIR_$(1))/$$$$step.log 2>&1 \
	    || { tail -20 $(DIR_$(1))/$$$$step.log; exit 1; }; \
	  if [ $$$$step = patch_route ]; then \
	    python3 flow/lib/hold_nets.py splice --def $(DIR_$(1))/7_patch.def \
	      --nets $(DIR_$(1))/7_patch.nets --routed $(DIR_$(1))/7_patch.routed.def \
	      --out $(DIR_$(1))/7_route.def || exit 1; \
	  fi; \
	done
	@grep -h "Number of violations" $(DIR_$(1))/patch_route.log | tail -1

$(eval $(call spare_query,cervia_top,$(1),$(DIR_$(1)),7_route,$(SDC_cervia_top_g11)))

$(DIR_$(1))/trial.txt: $(DIR_$(1))/7_route.spares.tsv flow/lib/spare_reach.py
	@$(SPARE_REACH) trial --query $$< --record $(DIR_$(1))/7_patch.record --liberty $(SPARE_LIBS) > $$@
	@tail -3 $$@
endef
$(eval $(call trial,cervia_top_g11_ta,$(DIR_cervia_top_g11_t0),7_spares))
$(eval $(call trial,cervia_top_g11_ta0,$(DIR_cervia_top_g11),6_route))
$(eval $(call trial,cervia_top_g11_tb,$(DIR_cervia_top_g11_t0),7_spares))
$(eval $(call trial,cervia_top_g11_tan,$(DIR_cervia_top_g11_t0n),7_spares))

trials: $(DIR_cervia_top_g11_ta)/trial.txt $(DIR_cervia_top_g11_ta0)/trial.txt $(DIR_cervia_top_g11_tb)/trial.txt \
  $(DIR_cervia_top_g11_tan)/trial.txt

.PHONY: trials
