# The top's spare cells placed by reach: the plan of the full mask set, made
# from a query of its routed top, and the reach check on routed tops and on
# the slice.
SPARE_LIBS := $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT, \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_2*.lib*)))
spare_masters = $(addsuffix _ASAP7_75t_R,TIELOx1 $(shell sed -n 's/^set spare_plan_$(1) {\(.*\)}/\1/p' flow/cervia_top_g11_a1/setup.tcl))
SPARE_REACH = python3 flow/lib/spare_reach.py
SPARE_QUERY_INPUTS := $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/spare_query.tcl

# a query of a laid-out level: rows, cells and nets with their loads and slews
# $(1) level, $(2) configuration, $(3) build folder, $(4) stage, $(5) constraints
define spare_query
$(3)/$(4).spares.tsv: $(3)/$(4).odb $(SPARE_QUERY_INPUTS)
	@echo "$(2) spare query $(4)"
	@LEVEL=$(1) CONFIG=$(2) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(3) SDC_FILE=$(5) STAGE=$(4) QUERY_OUT=$$@.tmp \
	  $(PNR) flow/lib/spare_query.tcl > $(3)/$(4).spares.log 2>&1 || { tail -20 $(3)/$(4).spares.log; exit 1; }
	@mv $$@.tmp $$@
endef
$(eval $(call spare_query,cervia_top,cervia_top_g11,$(DIR_cervia_top_g11),6_route,$(SDC_cervia_top_g11)))
$(eval $(call spare_query,cervia_top,cervia_top_g11_a1,$(DIR_cervia_top_g11_a1),6_route,$(SDC_cervia_top_g11)))
$(eval $(call spare_query,cervia_top,cervia_top_g11_a1,$(DIR_cervia_top_g11_a1),7_spares,$(SDC_cervia_top_g11)))
$(eval $(call spare_query,cervia_slice,cervia_slice_g11,$(DIR_cervia_slice_g11),6_route,$(SDC_cervia_slice_g11)))

# The plan is made on the routed top without the plan's clusters, with its
# clusters numbered on from release 1.1's eight.
$(DIR_cervia_top_g11_a1)/spare_plan.txt: $(DIR_cervia_top_g11_a1)/6_route.spares.tsv flow/lib/spare_reach.py \
  flow/cervia_top_g11_a1/setup.tcl spares.mk
	@mkdir -p $(@D)
	@echo "cervia_top_g11_a1 spare plan"
	@$(SPARE_REACH) plan --query $< --liberty $(SPARE_LIBS) --masters $(call spare_masters,cluster) \
	  --tap-masters $(call spare_masters,tap) --hop-masters $(call spare_masters,hop) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --first 8 --out $@.tmp > $(@D)/spare_plan.log 2>&1 \
	  || { tail -20 $(@D)/spare_plan.log; exit 1; }
	@tail -1 $(@D)/spare_plan.log
	@mv $@.tmp $@

spare-plan: $(DIR_cervia_top_g11_a1)/spare_plan.txt

# the shipped top must pass; the grade's top, on release 1.1's spares, fails
# at the budget-bit flops and at read-path nets driven by hold buffers; the
# slice's result is recorded, not judged
SPARE_CHECK = $(SPARE_REACH) check --liberty $(SPARE_LIBS) --released-clusters 0 1 2 3 4 5 6 7

check-spare-reach-a1: $(DIR_cervia_top_g11_a1)/7_spares.spares.tsv
	$(call run_check,$@,$(SPARE_CHECK) --query $<,^spare reach|^cover)

bad-spare-reach-1.1: bad-spare-reach-1.1-budget bad-spare-reach-1.1-hold

bad-spare-reach-1.1-budget: $(DIR_cervia_top_g11)/6_route.spares.tsv
	$(call run_bad_case,$@,$(SPARE_CHECK) --query $<,^MISS .*u_solver.(row|column)_over)

bad-spare-reach-1.1-hold: $(DIR_cervia_top_g11)/6_route.spares.tsv
	$(call run_bad_case,$@,$(SPARE_CHECK) --query $<,^MISS +read path .*HB1xp67)

record-spare-reach-slice: $(DIR_cervia_slice_g11)/6_route.spares.tsv
	@mkdir -p $(CHECK_DIR)
	@echo "$@"
	@$(SPARE_REACH) check --liberty $(SPARE_LIBS) --query $< > $(CHECK_DIR)/$@.log 2>&1; \
	  grep -q "^spare reach: \(PASS\|FAIL\)" $(CHECK_DIR)/$@.log || { tail -20 $(CHECK_DIR)/$@.log; echo "$@: FAIL"; exit 1; }
	@grep -h -E "^spare reach|^cover" $(CHECK_DIR)/$@.log

.PHONY: spare-picture spare-plan check-spare-reach-a1 bad-spare-reach-1.1 bad-spare-reach-1.1-budget bad-spare-reach-1.1-hold \
  record-spare-reach-slice

# the top with the plan's clusters lit (release 1.1's eight in grey)
$(DIR_cervia_top_g11_a1)/spares.png: $(DIR_cervia_top_g11_a1)/7_spares.odb flow/lib/patch_picture.py
	klayout -zz -r flow/lib/patch_picture.py -rd def_file=$(DIR_cervia_top_g11_a1)/7_spares.def -rd lefs="$(CELL_LEFS)" \
	  -rd nets=/dev/null -rd cells="spare_[89]_* spare_[1-9][0-9]_* spare_1[0-9][0-9]_*" -rd window="0 0 680 140" \
	  -rd out=$@ > $@.log 2>&1 || { tail $@.log; exit 1; }

spare-picture: $(DIR_cervia_top_g11_a1)/spares.png
