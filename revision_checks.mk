# release 1.2's bench cases: each passes on the revision's RTL and fails on
# release 1.1's, which has no repair budget interrupt
M1_CASES := budget_passes budget_irq
M1_TOP_RTL := $(call design_files,designs/cervia_top_g11_m1.json)
G11_TOP_RTL := $(call design_files,designs/cervia_top_g11.json)

# a run passes when the bench's last line is BENCH PASS; rtl files, case
bench_case = $(call simulate,cervia_tb,$(1) tb/cells/kit_cells.v $(TOP_MACRO_MODELS) tb/cervia_tb.sv +test=$(2)) 2>&1 \
  | awk '{ print; last = $$0 } END { exit last != "BENCH PASS" }'

define m1_case_targets
check-case-m1-$(1):
	$$(call run_check,$$@,$$(call bench_case,$(M1_TOP_RTL),$(1)),^BENCH)

bad-case-m1-on-1.1-$(1):
	$$(call run_bad_case,$$@,$$(call bench_case,$(G11_TOP_RTL),$(1)),^BENCH FAIL)

.PHONY: check-case-m1-$(1) bad-case-m1-on-1.1-$(1)
endef
$(foreach case,$(M1_CASES),$(eval $(call m1_case_targets,$(case))))

# the same cases on the routed netlists: release 1.1's top must fail them and
# the revision laid on every layer must pass them
G11_LAYOUT_NETLISTS := $(DIR_cervia_top_g11)/$(FINAL_cervia_top_g11).v $(DIR_cervia_slice_g11)/6_route.v
A1_LAYOUT_NETLISTS := $(DIR_cervia_top_g11_a1)/7_spares.v $(DIR_cervia_slice_g11)/6_route.v

define m1_netlist_targets
check-case-a1-netlist-$(1): $(A1_LAYOUT_NETLISTS) $(CELL_MODELS)
	$$(call run_check,$$@,$$(call bench_case,$(CELL_MODELS) $(A1_LAYOUT_NETLISTS),$(1)),^BENCH)

bad-case-m1-on-1.1-netlist-$(1): $(G11_LAYOUT_NETLISTS) $(CELL_MODELS)
	$$(call run_bad_case,$$@,$$(call bench_case,$(CELL_MODELS) $(G11_LAYOUT_NETLISTS),$(1)),^BENCH FAIL)

.PHONY: check-case-a1-netlist-$(1) bad-case-m1-on-1.1-netlist-$(1)
endef
$(foreach case,$(M1_CASES),$(eval $(call m1_netlist_targets,$(case))))

check-cases-m1: $(addprefix check-case-m1-,$(M1_CASES)) $(addprefix check-case-a1-netlist-,$(M1_CASES))
bad-cases-m1-on-1.1: $(addprefix bad-case-m1-on-1.1-,$(M1_CASES)) $(addprefix bad-case-m1-on-1.1-netlist-,$(M1_CASES))

.PHONY: check-cases-m1 bad-cases-m1-on-1.1

# the revision on every layer gets the grade's own checks
A1_NETLIST := $(DIR_cervia_top_g11_a1)/7_spares.v

define flat_a1_target
check-flat_g11_a1-$(1)-$(2):
	$$(call run_check,$$@,$$(call flat_timing,$(1),$(2),constraints/cervia_top_g11_$(1).sdc,$$@,_g11_a1,_g11),^flat timing|^FAIL)
.PHONY: check-flat_g11_a1-$(1)-$(2)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_a1_target,$(mode),$(corner)))))
check-flat-timing-a1: check-flat_g11_a1-func-SS check-flat_g11_a1-func-FF check-flat_g11_a1-shift-SS check-flat_g11_a1-shift-FF

# the shipped top's chains, its two new flops among them
check-scan-a1: $(A1_NETLIST) $(SCAN_SLICE_G11) $(CELL_MODELS)
	$(call run_check,$@,python3 checks/scan_shift.py --top cervia_top --chains 20 --netlist $(A1_NETLIST) $(SCAN_SLICE_G11) \
	  --models $(CELL_MODELS) $(TOP_MACRO_MODELS) --work $(CHECK_DIR)/scan_top_a1 --verilate "$(VERILATE)",^(ok|FAIL) |scan_shift)

check-latency-netlist-a1: $(A1_NETLIST) $(SCAN_SLICE_G11) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,latency_bench,$(CELL_MODELS) $(TOP_MACRO_MODELS) $(A1_NETLIST) $(SCAN_SLICE_G11) checks/latency.sv),FIGURE)

check-xprop-netlist-a1: $(A1_NETLIST) $(SCAN_SLICE_G11) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,xprop_top_bench,$(CELL_MODELS) $(TOP_MACRO_MODELS) $(A1_NETLIST) $(SCAN_SLICE_G11) checks/xprop_top.sv),cycles checked)

# drop-in: release 1.0's outline and pins, and its mean clock arrivals
$(CHECK_DIR)/insertion_cervia_top_g11_a1.txt: $(DIR_cervia_top_g11_a1)/7_spares.odb checks/insertion_delay.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(INSERTION_CORNERS); do \
	  LEVEL=cervia_top CONFIG=cervia_top_g11_a1 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_cervia_top_g11_a1) STAGE=7_spares \
	    CORNER=$$corner SDC_FILE=$(SDC_cervia_top_g11_a1) REPORT=$@ \
	    $(PNR) checks/insertion_delay.tcl > $@.$$corner.log 2>&1 || { tail -20 $@.$$corner.log; rm -f $@; exit 1; }; \
	done

check-drop-in-top-a1: $(CHECK_DIR)/insertion_cervia_top_g11_a1.txt
	$(call run_check,$@,python3 checks/drop_in.py --released $(DIR_cervia_top)/$(FINAL_STAGE).def \
	  --new $(DIR_cervia_top_g11_a1)/7_spares.def --released-arrivals $(RELEASED_ARRIVALS) \
	  --new-arrivals $(CHECK_DIR)/insertion_cervia_top_g11_a1.txt,^(ok|FAIL|die|drop_in))

.PHONY: check-flat-timing-a1 check-scan-a1 check-latency-netlist-a1 check-xprop-netlist-a1 check-drop-in-top-a1

# mutants of the new logic, each caught by the revision's cases; a mutant
# that changes nothing must survive
revision_mutants = python3 checks/revision_mutants.py --design designs/cervia_top_g11_m1.json --mutants $(1) \
  --bench tb/cells/kit_cells.v $(TOP_MACRO_MODELS) tb/cervia_tb.sv --cases $(M1_CASES) \
  --simulate "$(SIM) --threads 4 --top cervia_tb" --work $(2)

check-revision-mutants:
	$(call run_check,$@,$(call revision_mutants,tests/cases/revision_mutants.txt,$(CHECK_DIR)/revision_mutants),^mutant|^revision_mutants|^FAIL)

bad-revision-mutants:
	$(call run_bad_case,$@,$(call revision_mutants,tests/cases/revision_mutants_equal.txt,$(CHECK_DIR)/bad/revision_mutants),SURVIVED)

# The listed survivor, proved to change neither IRQ_STATUS nor the interrupt
# with the slices' RTL in the proof, for clk_reset pulses of three cycles or
# more; a two-cycle pulse stays unproved and the survivor stays listed.
check-budget-proof:
	$(call run_check,$@,sh checks/budget_proof.sh $(CHECK_DIR)/budget_proof,^(idle|budget|reach|inverted): |^budget proof)

bad-budget-proof:
	$(call run_bad_case,$@,sh checks/budget_proof.sh $(BAD_DIR)/budget_proof --bad,^budget proof: FAIL .counterexample)

.PHONY: check-revision-mutants bad-revision-mutants check-budget-proof bad-budget-proof

# the metal-only revision's mean clock arrival against release 1.0's
$(CHECK_DIR)/insertion_cervia_top_g11_m1.txt: $(DIR_cervia_top_g11_m1)/7_route.odb checks/insertion_delay.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(INSERTION_CORNERS); do \
	  LEVEL=cervia_top CONFIG=cervia_top_g11_m1 PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_cervia_top_g11_m1) STAGE=7_route \
	    CORNER=$$corner SDC_FILE=$(SDC_cervia_top_g11) REPORT=$@ \
	    $(PNR) checks/insertion_delay.tcl > $@.$$corner.log 2>&1 || { tail -20 $@.$$corner.log; rm -f $@; exit 1; }; \
	done

check-drop-in-top-m1: $(CHECK_DIR)/insertion_cervia_top.txt $(CHECK_DIR)/insertion_cervia_top_g11_m1.txt
	$(call run_check,$@,python3 checks/drop_in.py --released $(DIR_cervia_top)/$(FINAL_STAGE).def \
	  --new $(DIR_cervia_top_g11_m1)/7_route.def --released-arrivals $(CHECK_DIR)/insertion_cervia_top.txt \
	  --new-arrivals $(CHECK_DIR)/insertion_cervia_top_g11_m1.txt,^(ok|FAIL|die|drop_in))

.PHONY: check-drop-in-top-m1

# The bridge cases pass on the RTL of every top. The first two fail on the
# bridge and reset synchronizers of releases 1.0 to 1.2, which a patch
# restores in a copy.
BRIDGE_CASES := bridge_stale_answer bridge_reset_clk_stop bridge_double_run bridge_cut_write
UNMENDED_CASES := bridge_stale_answer bridge_reset_clk_stop
UNMENDED_DIR := $(CHECK_DIR)/unmended
UNMENDED_FILES := rtl/cfg_bridge.v rtl/reset_sync.v
unmended = $(foreach file,$(1),$(if $(filter $(UNMENDED_FILES),$(file)),$(UNMENDED_DIR)/$(file),$(file)))

$(addprefix $(UNMENDED_DIR)/,$(UNMENDED_FILES)) &: tests/cases/bridge_unmended.patch $(UNMENDED_FILES)
	@rm -rf $(UNMENDED_DIR)
	@mkdir -p $(UNMENDED_DIR)/rtl
	@cp $(UNMENDED_FILES) $(UNMENDED_DIR)/rtl/
	@patch --quiet --directory=$(UNMENDED_DIR) --strip=1 < $<

define bridge_case_targets
check-case-$(1)-top:
	$$(call run_check,$$@,$$(call bench_case,$(TOP_RTL),$(1)),^BENCH)

check-case-$(1)-a1:
	$$(call run_check,$$@,$$(call bench_case,$(M1_TOP_RTL),$(1)),^BENCH)

bad-case-$(1)-unmended: $(addprefix $(UNMENDED_DIR)/,$(UNMENDED_FILES))
	$$(call run_bad_case,$$@,$$(call bench_case,$(call unmended,$(TOP_RTL)),$(1)),^BENCH FAIL)

.PHONY: check-case-$(1)-top check-case-$(1)-a1 bad-case-$(1)-unmended
endef
$(foreach case,$(BRIDGE_CASES),$(eval $(call bridge_case_targets,$(case))))

check-case-bridge: $(foreach case,$(BRIDGE_CASES),check-case-$(case)-top check-case-$(case)-a1)
bad-case-bridge-unmended: $(addprefix bad-case-,$(addsuffix -unmended,$(UNMENDED_CASES)))

# The double-run and cut-write cases also fail on the bridge and AHB slave of
# release 1.3.
RELEASE_1_3_CASES := bridge_double_run bridge_cut_write
RELEASE_1_3_DIR := $(CHECK_DIR)/release_1_3
RELEASE_1_3_FILES := rtl/cfg_bridge.v rtl/ahb_slave.v
release_1_3 = $(foreach file,$(1),$(if $(filter $(RELEASE_1_3_FILES),$(file)),$(RELEASE_1_3_DIR)/$(file),$(file)))

$(addprefix $(RELEASE_1_3_DIR)/,$(RELEASE_1_3_FILES)) &: tests/cases/bridge_release_1_3.patch $(RELEASE_1_3_FILES)
	@rm -rf $(RELEASE_1_3_DIR)
	@mkdir -p $(RELEASE_1_3_DIR)/rtl
	@cp $(RELEASE_1_3_FILES) $(RELEASE_1_3_DIR)/rtl/
	@patch --quiet --directory=$(RELEASE_1_3_DIR) --strip=1 < $<

define release_1_3_case_targets
bad-case-$(1)-1.3: $(addprefix $(RELEASE_1_3_DIR)/,$(RELEASE_1_3_FILES))
	$$(call run_bad_case,$$@,$$(call bench_case,$(call release_1_3,$(TOP_RTL)),$(1)),^BENCH FAIL)

.PHONY: bad-case-$(1)-1.3
endef
$(foreach case,$(RELEASE_1_3_CASES),$(eval $(call release_1_3_case_targets,$(case))))

bad-case-bridge-1.3: $(addprefix bad-case-,$(addsuffix -1.3,$(RELEASE_1_3_CASES)))

.PHONY: check-case-bridge bad-case-bridge-unmended bad-case-bridge-1.3
