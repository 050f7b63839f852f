# Project checks of the final levels

# Final layout of each level, and what the targets check reads besides
FINAL_LAYOUT_amo_bank ?= $(call results,amo_bank)/6_final.def
FINAL_LAYOUT_salinas_amo ?= $(call results,salinas_amo)/6_final.def
SIGNOFF_DIR ?= $(CURDIR)/build/signoff
FLAT_TIMING ?= $(BUILD_DIR)/flat_timing

# Bounds of the flat clk tree over both levels, in ps, from the specification's clocking
FLAT_SKEW_LIMIT_PS ?= 125
FLAT_INSERTION_LIMIT_PS ?= 750

define check_rules
.PHONY: grade-layers-$(1) targets-$(1)
grade-layers-$(1):
	$$(call open_script,$(1),scripts/check_grade_layers.tcl,FINAL_LAYOUT=$$(FINAL_LAYOUT_$(1)))

targets-$(1):
	$$(call open_script,$(1),scripts/check_floorplan.tcl,CHECK_LEVEL=$(1))
	$$(call open_script,$(1),scripts/check_targets.tcl,FINAL_LAYOUT=$$(FINAL_LAYOUT_$(1)) SIGNOFF_DIR=$$(SIGNOFF_DIR) \
	  FLAT_TIMING=$$(FLAT_TIMING) FLAT_SKEW_LIMIT_PS=$$(FLAT_SKEW_LIMIT_PS) FLAT_INSERTION_LIMIT_PS=$$(FLAT_INSERTION_LIMIT_PS))
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Clock layers and reserved tracks of both routed levels, and the targets that sign-off does not judge
.PHONY: grade-layers targets
grade-layers: $(addprefix grade-layers-,$(LEVELS))
targets: $(addprefix targets-,$(LEVELS))

# Bad copies of the routed levels, each with a non-leaf clock segment off its layer pair and, at the top,
# a signal on a reserved M7 track. The check must fail on each and print a line that names every fault.
GRADE_BAD_DIR ?= $(BUILD_DIR)/grade_layers_bad

define grade_bad_rules
.PHONY: grade-layers-bad-$(1)
grade-layers-bad-$(1):
	@mkdir -p $(GRADE_BAD_DIR)/$(1)
	rm -f $(GRADE_BAD_DIR)/$(1)/bad.def $(GRADE_BAD_DIR)/$(1)/bad.expect
	$$(call open_script,$(1),tests/cases/grade_layers_bad.tcl,WORK_HOME=$(GRADE_BAD_DIR)/$(1) \
	  SOURCE_LAYOUT=$$(FINAL_LAYOUT_$(1)) BAD_LAYOUT=$(GRADE_BAD_DIR)/$(1)/bad.def)
	@echo "grade-layers-bad: check of the bad $(1), output in $(GRADE_BAD_DIR)/$(1)/check.log"
	@if $$(call open_script,$(1),scripts/check_grade_layers.tcl,WORK_HOME=$(GRADE_BAD_DIR)/$(1) \
	  FINAL_LAYOUT=$(GRADE_BAD_DIR)/$(1)/bad.def) > $(GRADE_BAD_DIR)/$(1)/check.log 2>&1; then \
	  grep '^grade_layers:' $(GRADE_BAD_DIR)/$(1)/check.log; \
	  echo "grade-layers-bad: FAIL the check passed the bad $(1)"; exit 1; \
	fi
	@grep '^grade_layers:' $(GRADE_BAD_DIR)/$(1)/check.log
	@while IFS= read -r pattern; do \
	  grep -Eq -- "$$$$pattern" $(GRADE_BAD_DIR)/$(1)/check.log || \
	    { echo "grade-layers-bad: FAIL no line matches $$$$pattern"; exit 1; }; \
	done < $(GRADE_BAD_DIR)/$(1)/bad.expect
	@echo "grade-layers-bad: ok the check failed on the bad $(1) and named every fault"
endef
$(foreach level,$(LEVELS),$(eval $(call grade_bad_rules,$(level))))

.PHONY: grade-layers-bad
grade-layers-bad: $(addprefix grade-layers-bad-,$(LEVELS))
