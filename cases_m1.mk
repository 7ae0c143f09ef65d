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

check-cases-m1: $(addprefix check-case-m1-,$(M1_CASES))
bad-cases-m1-on-1.1: $(addprefix bad-case-m1-on-1.1-,$(M1_CASES))

.PHONY: check-cases-m1 bad-cases-m1-on-1.1
