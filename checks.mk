CHECK_DIR := $(BUILD)/checks
FINAL_STAGE ?= 6_route
SCAN_STAGE ?= $(FINAL_STAGE)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/cervia_slice.json)
TOP_RTL := $(call design_files,design.json)
SLICE_MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v
TOP_MACRO_MODELS := $(SLICE_MACRO_MODELS) tb/macros/fakeregfile_128x64.v tb/macros/fakeram7_256x32.v
CELL_MODELS := $(CHECK_DIR)/cells.v
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/cervia_slice.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/cervia_top.v

# a failing run shows its tail, a passing one its verdict lines
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(1)"
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1 || { tail -25 $(CHECK_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@grep -h -E "$(3)" $(CHECK_DIR)/$(1).log
endef

# a bad input must fail its check, and for the expected reason
define run_bad_case
	@mkdir -p $(CHECK_DIR)
	@echo "$(1)"
	@if { $(2); } > $(CHECK_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif ! grep -h -E "$(3)" $(CHECK_DIR)/$(1).log; then \
	  tail -25 $(CHECK_DIR)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; \
	fi
endef

# simulation models of the kit's cells, from its Liberty, and the clock gate's own
$(CELL_MODELS): checks/cell_models.py tb/cells/kit_cells.v | $(KIT_LIBS)
	@mkdir -p $(@D)
	python3 checks/cell_models.py --out $@ --extra tb/cells/kit_cells.v $(filter $(LIB_DIR)/asap7sc7p5t_%,$(KIT_LIBS))

# netlists and DEFs of a stage's database
$(BUILD)/%.v: $(BUILD)/%.odb checks/write_views.tcl
	DATABASE=$< NETLIST_OUT=$@ $(PNR) checks/write_views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# no control output unknown after reset, from an all-x start, in four states
check-xprop-slice-rtl:
	$(call run_check,$@,$(call simulate,xprop_slice_bench,$(SLICE_RTL) tb/cells/kit_cells.v $(SLICE_MACRO_MODELS) checks/xprop_slice.sv),cycles checked)

check-xprop-top-rtl:
	$(call run_check,$@,$(call simulate,xprop_top_bench,$(TOP_RTL) tb/cells/kit_cells.v $(TOP_MACRO_MODELS) checks/xprop_top.sv),cycles checked)

check-xprop-slice-netlist: $(SLICE_NETLIST) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,xprop_slice_bench,$(CELL_MODELS) $(SLICE_MACRO_MODELS) $(SLICE_NETLIST) checks/xprop_slice.sv),cycles checked)

check-xprop-top-netlist: $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,xprop_top_bench,$(CELL_MODELS) $(TOP_MACRO_MODELS) $(TOP_NETLIST) $(SLICE_NETLIST) checks/xprop_top.sv),cycles checked)

check-xprop: check-xprop-slice-rtl check-xprop-top-rtl check-xprop-slice-netlist check-xprop-top-netlist

# pass/fail latency, capture pin to output pin
check-latency-rtl:
	$(call run_check,$@,$(call simulate,latency_bench,$(TOP_RTL) tb/cells/kit_cells.v $(TOP_MACRO_MODELS) checks/latency.sv),FIGURE)

check-latency-netlist: $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,latency_bench,$(CELL_MODELS) $(TOP_MACRO_MODELS) $(TOP_NETLIST) $(SLICE_NETLIST) checks/latency.sv),FIGURE)

check-latency: check-latency-rtl check-latency-netlist

G11_SLICE_NETLIST := $(G11_SLICE_SYNTH_DIR)/cervia_slice.v
G11_TOP_NETLIST := $(G11_TOP_SYNTH_DIR)/cervia_top.v

check-latency-netlist-g11: $(G11_TOP_NETLIST) $(G11_SLICE_NETLIST) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,latency_bench,$(CELL_MODELS) $(TOP_MACRO_MODELS) $(G11_TOP_NETLIST) $(G11_SLICE_NETLIST) checks/latency.sv),FIGURE)

check-xprop-netlist-g11: $(G11_TOP_NETLIST) $(G11_SLICE_NETLIST) $(CELL_MODELS)
	$(call run_check,$@,$(call simulate,xprop_top_bench,$(CELL_MODELS) $(TOP_MACRO_MODELS) $(G11_TOP_NETLIST) $(G11_SLICE_NETLIST) checks/xprop_top.sv),cycles checked)

# scan shift through every chain of the stitched netlists
SCAN_SLICE := $(BUILD)/cervia_slice/$(SCAN_STAGE).v
SCAN_TOP := $(BUILD)/cervia_top/$(SCAN_STAGE).v

check-scan-slice: $(SCAN_SLICE) $(CELL_MODELS)
	$(call run_check,$@,python3 checks/scan_shift.py --top cervia_slice --chains 4 --netlist $(SCAN_SLICE) \
	  --models $(CELL_MODELS) $(SLICE_MACRO_MODELS) --work $(CHECK_DIR)/scan_slice --verilate "$(VERILATE)",^(ok|FAIL) |scan_shift)

check-scan-top: $(SCAN_TOP) $(SCAN_SLICE) $(CELL_MODELS)
	$(call run_check,$@,python3 checks/scan_shift.py --top cervia_top --chains 20 --netlist $(SCAN_TOP) $(SCAN_SLICE) \
	  --models $(CELL_MODELS) $(TOP_MACRO_MODELS) --work $(CHECK_DIR)/scan_top --verilate "$(VERILATE)",^(ok|FAIL) |scan_shift)

check-scan: check-scan-slice check-scan-top

SCAN_SLICE_G11 := $(DIR_cervia_slice_g11)/$(SCAN_STAGE).v
SCAN_TOP_G11 := $(DIR_cervia_top_g11)/$(FINAL_cervia_top_g11).v

check-scan-slice-g11: $(SCAN_SLICE_G11) $(CELL_MODELS)
	$(call run_check,$@,python3 checks/scan_shift.py --top cervia_slice --chains 4 --netlist $(SCAN_SLICE_G11) \
	  --models $(CELL_MODELS) $(SLICE_MACRO_MODELS) --work $(CHECK_DIR)/scan_slice_g11 --verilate "$(VERILATE)",^(ok|FAIL) |scan_shift)

check-scan-top-g11: $(SCAN_TOP_G11) $(SCAN_SLICE_G11) $(CELL_MODELS)
	$(call run_check,$@,python3 checks/scan_shift.py --top cervia_top --chains 20 --netlist $(SCAN_TOP_G11) $(SCAN_SLICE_G11) \
	  --models $(CELL_MODELS) $(TOP_MACRO_MODELS) --work $(CHECK_DIR)/scan_top_g11 --verilate "$(VERILATE)",^(ok|FAIL) |scan_shift)

check-scan-g11: check-scan-slice-g11 check-scan-top-g11

# flat timing across the hierarchy, on the sign-off's final netlists and parasitics
SIGNOFF_OUT := build/signoff
FLAT_INPUTS ?= $(SIGNOFF_OUT)
CORNER_SS := slow
CORNER_FF := fast

# mode, corner, constraints, report name, the configurations' suffix (empty
# for stepping a, _b for stepping b), and the slice's where it differs
flat_timing = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(CORNER_$(2)) MODE=$(1) SDC=$(3) REPORT=$(CHECK_DIR)/$(4).rpt \
  TOP_NETLIST=$(FLAT_INPUTS)/cervia_top$(5)/layout/final.v TOP_SPEF=$(FLAT_INPUTS)/cervia_top$(5)/parasitics/$(2).spef \
  SLICE_NETLIST=$(FLAT_INPUTS)/cervia_slice$(or $(6),$(5))/layout/final.v \
  SLICE_SPEF=$(FLAT_INPUTS)/cervia_slice$(or $(6),$(5))/parasitics/$(2).spef \
  $(PNR) checks/flat_timing.tcl

# mode, corner, stepping b's suffix of targets, configurations and constraints
define flat_target
check-flat$(3)-$(1)-$(2):
	$$(call run_check,$$@,$$(call flat_timing,$(1),$(2),constraints/cervia_top_$(1)$(3).sdc,$$@,$(3)),^flat timing|^FAIL)
.PHONY: check-flat$(3)-$(1)-$(2)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(eval $(call flat_target,$(mode),$(corner),))$(eval $(call flat_target,$(mode),$(corner),_b))))

# the grade's, on its own constraints
define flat_grade_target
check-flat_g11-$(1)-$(2):
	$$(call run_check,$$@,$$(call flat_timing,$(1),$(2),constraints/cervia_top_g11_$(1).sdc,$$@,_g11),^flat timing|^FAIL)
.PHONY: check-flat_g11-$(1)-$(2)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_grade_target,$(mode),$(corner)))))

check-flat-timing: check-flat-func-SS check-flat-func-FF check-flat-shift-SS check-flat-shift-FF
check-flat-timing-b: check-flat_b-func-SS check-flat_b-func-FF check-flat_b-shift-SS check-flat_b-shift-FF
check-flat-timing-g11: check-flat_g11-func-SS check-flat_g11-func-FF check-flat_g11-shift-SS check-flat_g11-shift-FF

# targets that the sign-off command doesn't measure, on each level's final layout
check-targets-slice: $(BUILD)/cervia_slice/$(FINAL_STAGE).odb
	$(call run_check,$@,python3 flow/check_floorplan.py --level cervia_slice --def $(BUILD)/cervia_slice/$(FINAL_STAGE).def \
	  --chains $(BUILD)/cervia_slice/scan_chains.txt,^[a-z]|^FAIL)

check-targets-top: $(BUILD)/cervia_top/$(FINAL_STAGE).odb
	$(call run_check,$@,python3 flow/check_floorplan.py --level cervia_top --def $(BUILD)/cervia_top/$(FINAL_STAGE).def \
	  --chains $(BUILD)/cervia_top/scan_chains.txt --lef $(BUILD)/cervia_slice/cervia_slice.lef,^[a-z]|^FAIL)

check-targets: check-targets-slice check-targets-top check-drop-in-top

check-targets-slice-g11: $(DIR_cervia_slice_g11)/$(FINAL_STAGE).odb
	$(call run_check,$@,python3 flow/check_floorplan.py --level cervia_slice_g11 --design cervia_slice \
	  --def $(DIR_cervia_slice_g11)/$(FINAL_STAGE).def --chains $(DIR_cervia_slice_g11)/scan_chains.txt,^[a-z]|^FAIL)

check-targets-top-g11: $(DIR_cervia_top_g11)/$(FINAL_cervia_top_g11).odb
	$(call run_check,$@,python3 flow/check_floorplan.py --level cervia_top_g11 --design cervia_top \
	  --def $(DIR_cervia_top_g11)/$(FINAL_cervia_top_g11).def --chains $(DIR_cervia_top_g11)/scan_chains.txt \
	  --lef $(DIR_cervia_slice_g11)/cervia_slice.lef,^[a-z]|^FAIL)

# Every later top drops into release 1.0's place: outline and pins, and the
# mean clock arrival at each corner within 10 ps of release 1.0's as released,
# which runs/released_arrivals.txt holds.
INSERTION_CORNERS := slow typical fast
RELEASED_ARRIVALS := runs/released_arrivals.txt

# configuration, report, final stage
define insertion_report
$(2): $(DIR_$(1))/$(3).odb checks/insertion_delay.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@for corner in $(INSERTION_CORNERS); do \
	  LEVEL=$(DESIGN_$(1)) CONFIG=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DIR_$(1)) STAGE=$(3) \
	    CORNER=$$$$corner SDC_FILE=$(SDC_$(1)) REPORT=$$@ \
	    $(PNR) checks/insertion_delay.tcl > $$@.$$$$corner.log 2>&1 || { tail -20 $$@.$$$$corner.log; rm -f $$@; exit 1; }; \
	done
endef
$(eval $(call insertion_report,cervia_top,$(CHECK_DIR)/insertion_cervia_top.txt,$(FINAL_STAGE)))
$(eval $(call insertion_report,cervia_top_g11,$(CHECK_DIR)/insertion_cervia_top_g11.txt,$(FINAL_cervia_top_g11)))

check-drop-in-slice-g11: $(DIR_cervia_slice)/$(FINAL_STAGE).odb $(DIR_cervia_slice_g11)/$(FINAL_STAGE).odb
	$(call run_check,$@,python3 checks/drop_in.py --released $(DIR_cervia_slice)/$(FINAL_STAGE).def \
	  --new $(DIR_cervia_slice_g11)/$(FINAL_STAGE).def,^(ok|FAIL|die|drop_in))

check-drop-in-top: $(CHECK_DIR)/insertion_cervia_top.txt
	$(call run_check,$@,python3 checks/drop_in.py --released-arrivals $(RELEASED_ARRIVALS) \
	  --new-arrivals $(CHECK_DIR)/insertion_cervia_top.txt,^(ok|FAIL|drop_in))

check-drop-in-top-g11: $(CHECK_DIR)/insertion_cervia_top_g11.txt
	$(call run_check,$@,python3 checks/drop_in.py --released $(DIR_cervia_top)/$(FINAL_STAGE).def \
	  --new $(DIR_cervia_top_g11)/$(FINAL_cervia_top_g11).def --released-arrivals $(RELEASED_ARRIVALS) \
	  --new-arrivals $(CHECK_DIR)/insertion_cervia_top_g11.txt,^(ok|FAIL|die|drop_in))

check-grade-targets: check-targets-slice-g11 check-targets-top-g11 check-drop-in-slice-g11 check-drop-in-top-g11

# surviving mutants of the sign-off's draw, proved equal to the rtl at the
# ports of their units; each harness must also refuse a mutant that was caught
SURVIVORS := sweep_clear_address coalesce_entry_reset tally_arrival_valid tally_idle_data \
  bank_pipe_host_store rowcount_host_read rowcount_idle_read cfg_bridge_abandon

define survivor_targets
check-survivor-$(1):
	$$(call run_check,$$@,checks/survivor_proof.sh $(1) tests/cases/survivors/$(1).patch $(CHECK_DIR)/survivors/$(1),^proved|^FAIL)

bad-survivor-$(1):
	$$(call run_bad_case,$$@,checks/survivor_proof.sh $(1) tests/cases/survivors/$(1)_caught.patch \
	  $(CHECK_DIR)/survivors/$(1)_caught,^FAIL $(1): counterexample)

.PHONY: check-survivor-$(1) bad-survivor-$(1)
endef
$(foreach case,$(SURVIVORS),$(eval $(call survivor_targets,$(case))))

check-survivors: $(addprefix check-survivor-,$(SURVIVORS))
bad-survivors: $(addprefix bad-survivor-,$(SURVIVORS))

# each check fails on its bad input from tests/cases
BAD_DIR := $(CHECK_DIR)/bad

bad-scan: $(BUILD)/cervia_slice/$(SCAN_STAGE).odb $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	DATABASE=$< CASE=tests/cases/scan_gate_test_enable_low.tcl NETLIST_OUT=$(BAD_DIR)/scan_gate.v \
	  $(PNR) checks/write_views.tcl > $(BAD_DIR)/scan_gate.log 2>&1 || { tail -20 $(BAD_DIR)/scan_gate.log; exit 1; }
	$(call run_bad_case,$@,python3 checks/scan_shift.py --top cervia_slice --chains 4 --netlist $(BAD_DIR)/scan_gate.v \
	  --models $(CELL_MODELS) $(SLICE_MACRO_MODELS) --work $(BAD_DIR)/scan --verilate "$(VERILATE)",^FAIL chain)

bad-xprop:
	$(call run_bad_case,$@,$(call simulate,xprop_slice_bench,$(filter-out rtl/passfail_out.v,$(SLICE_RTL)) \
	  tests/cases/passfail_out_no_reset.v tb/cells/kit_cells.v $(SLICE_MACRO_MODELS) checks/xprop_slice.sv),XPROP FAIL)

bad-latency:
	$(call run_bad_case,$@,$(call simulate,latency_bench,$(filter-out rtl/passfail.v,$(TOP_RTL)) \
	  tests/cases/passfail_slow.v tb/cells/kit_cells.v $(TOP_MACRO_MODELS) checks/latency.sv),LATENCY FAIL)

bad-flat-timing:
	$(call run_bad_case,$@,$(call flat_timing,func,SS,tests/cases/flat_timing_jitter.sdc,$@),^FAIL (setup|hold) slack)

define bad_targets
bad-$(1): $(BUILD)/cervia_slice/$(FINAL_STAGE).odb
	@mkdir -p $(BAD_DIR)
	DATABASE=$$< CASE=tests/cases/$(1).tcl DEF_OUT=$(BAD_DIR)/$(1).def \
	  $(PNR) checks/write_views.tcl > $(BAD_DIR)/$(1).log 2>&1 || { tail -20 $(BAD_DIR)/$(1).log; exit 1; }
	$$(call run_bad_case,$$@,python3 flow/check_floorplan.py --level cervia_slice --def $(BAD_DIR)/$(1).def \
	  --chains $(BUILD)/cervia_slice/scan_chains.txt,$(2))
endef
$(eval $(call bad_targets,slvt_swap,^FAIL slvt))
$(eval $(call bad_targets,hold_padding,^FAIL hold buffers))

bad-ahb_pin_astray: $(BUILD)/cervia_top/$(FINAL_STAGE).odb
	@mkdir -p $(BAD_DIR)
	DATABASE=$< CASE=tests/cases/ahb_pin_astray.tcl DEF_OUT=$(BAD_DIR)/ahb_pin_astray.def \
	  $(PNR) checks/write_views.tcl > $(BAD_DIR)/ahb_pin_astray.log 2>&1 || { tail -20 $(BAD_DIR)/ahb_pin_astray.log; exit 1; }
	$(call run_bad_case,$@,python3 flow/check_floorplan.py --level cervia_top --def $(BAD_DIR)/ahb_pin_astray.def \
	  --chains $(BUILD)/cervia_top/scan_chains.txt --lef $(BUILD)/cervia_slice/cervia_slice.lef,^FAIL the AHB pins)

# a pin moved, and a mean clock arrival 12 ps late at the fast corner
bad-drop-in: bad-ahb_pin_astray
	$(call run_bad_case,$@,python3 checks/drop_in.py --released $(BUILD)/cervia_top/6_route.def \
	  --new $(BAD_DIR)/ahb_pin_astray.def,^FAIL pins moved)

bad-drop-in-arrivals: $(BUILD)/cervia_top/6_route.odb
	$(call run_bad_case,$@,python3 checks/drop_in.py --released $(BUILD)/cervia_top/6_route.def \
	  --new $(BUILD)/cervia_top/6_route.def --released-arrivals tests/cases/arrivals_released.txt \
	  --new-arrivals tests/cases/arrivals_late.txt,^FAIL mean clock arrival clk at fast)

check-bad-inputs: bad-scan bad-xprop bad-latency bad-flat-timing bad-slvt_swap bad-hold_padding bad-ahb_pin_astray \
  bad-survivors slice-check-bad bad-drop-in bad-drop-in-arrivals \
  bad-revision-mutants bad-gds-moved-shape bad-spare-reach-1.1 bad-budget-proof bad-case-bridge-unmended bad-case-bridge-1.3

# the whole sign-off: every level rebuilt to GDS, the command on each, slice
# first, then the project's own checks and the hand-off views; every failure
# is listed at the end.
# An ECO adds its configurations and layouts by ECO_SIGNOFF_CONFIGS and ECO_SIGNOFF_GDS.
SIGNOFF_CONFIGS := cervia_slice cervia_top $(ECO_SIGNOFF_CONFIGS) $(GRADE_SIGNOFF_CONFIGS) $(REVISION_SIGNOFF_CONFIGS)
SIGNOFF_GDS := $(BUILD)/cervia_slice/cervia_slice.gds $(BUILD)/cervia_top/cervia_top.gds $(ECO_SIGNOFF_GDS) $(GRADE_SIGNOFF_GDS) \
  $(REVISION_SIGNOFF_GDS)
SIGNOFF_CHECKS := check-scan check-xprop check-latency check-flat-timing check-flat-timing-b check-targets \
  check-survivors check-bad-inputs check-scan-g11 check-latency-netlist-g11 check-xprop-netlist-g11 \
  check-flat-timing-g11 check-grade-targets check-gds-released check-case-bridge $(REVISION_CHECKS)

signoff:
	rm -rf $(BUILD)/cervia_slice $(BUILD)/cervia_top $(ECO_BUILD) $(GRADE_BUILD) $(M1_BUILD) $(dir $(DIR_cervia_top_g11_a1)) \
	  $(CHECK_DIR) $(HANDOFF) \
	  $(addprefix $(SIGNOFF_OUT)/,$(SIGNOFF_CONFIGS))
	@mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory -k signoff-levels $(SIGNOFF_CHECKS) handoff 2>&1 | tee $(CHECK_DIR)/signoff.log; \
	status=$${PIPESTATUS[0]}; \
	echo "sign-off verdicts:"; grep -h "^SIGNOFF " $(CHECK_DIR)/signoff_*.log; \
	echo "failed:"; grep -E "^make.*\*\*\*|: FAIL$$" $(CHECK_DIR)/signoff.log || echo "nothing"; \
	exit $$status

# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-levels: $(SIGNOFF_GDS)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config > $(CHECK_DIR)/signoff_$$config.log 2>&1 || status=1; \
	  tail -1 $(CHECK_DIR)/signoff_$$config.log; \
	done; \
	exit $$status

.PHONY: check-xprop-slice-rtl check-xprop-top-rtl check-xprop-slice-netlist check-xprop-top-netlist check-xprop \
  check-latency-rtl check-latency-netlist check-latency check-scan-slice check-scan-top check-scan check-flat-timing \
  check-flat-timing-b \
  check-targets-slice check-targets-top check-targets bad-scan bad-xprop bad-latency bad-flat-timing bad-slvt_swap \
  bad-hold_padding bad-ahb_pin_astray check-survivors bad-survivors check-bad-inputs signoff \
  signoff-levels check-flat-timing-g11 check-targets-slice-g11 check-targets-top-g11 check-drop-in-slice-g11 \
  check-drop-in-top-g11 check-grade-targets check-scan-slice-g11 check-scan-top-g11 check-scan-g11 \
  check-latency-netlist-g11 check-xprop-netlist-g11 bad-drop-in bad-drop-in-arrivals
