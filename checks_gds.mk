# checksums of the GDS of every delivered configuration, kept in runs/
GDS_RECORD := runs/released_gds.sha256
RELEASED_CONFIGS := cervia_slice cervia_top $(ECO_SIGNOFF_CONFIGS) $(GRADE_SIGNOFF_CONFIGS) cervia_top_g11_a1
RELEASED_GDS := $(filter $(addsuffix =%,$(RELEASED_CONFIGS)),$(join $(addsuffix =,$(SIGNOFF_CONFIGS)),$(SIGNOFF_GDS)))
RELEASED_LAYOUTS := $(foreach pair,$(RELEASED_GDS),$(lastword $(subst =, ,$(pair))))

check-gds-released: $(RELEASED_LAYOUTS)
	$(call run_check,$@,python3 checks/gds_checksum.py compare --record $(GDS_RECORD) \
	  $(RELEASED_GDS),^(match|MISMATCH|missing|unparsed|FAIL)|^gds checksums)

gds-checksums: $(RELEASED_LAYOUTS)
	python3 checks/gds_checksum.py write --record $(GDS_RECORD) $(RELEASED_GDS)

# the released slice with one M2 wire moved 4 nm, in place of the built one
bad-gds-moved-shape: $(RELEASED_LAYOUTS)
	@mkdir -p $(BAD_DIR)
	klayout -zz -r tests/cases/gds_moved_shape.py -rd layout_file=$(DIR_cervia_slice)/cervia_slice.gds \
	  -rd out=$(BAD_DIR)/gds_moved_shape.gds > $(BAD_DIR)/gds_moved_shape.log 2>&1 || { tail -20 $(BAD_DIR)/gds_moved_shape.log; exit 1; }
	$(call run_bad_case,$@,python3 checks/gds_checksum.py compare --record $(GDS_RECORD) \
	  $(filter-out cervia_slice=%,$(RELEASED_GDS)) cervia_slice=$(BAD_DIR)/gds_moved_shape.gds,^FAIL gds checksums: 6 of 7 match. MISMATCH cervia_slice$$)

.PHONY: check-gds-released gds-checksums bad-gds-moved-shape
