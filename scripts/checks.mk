# Project checks of the final levels

# Final layout of each level, and what the targets check reads besides
FINAL_LAYOUT_amo_bank ?= $(call results,amo_bank)/6_final.def
FINAL_LAYOUT_salinas_amo ?= $(call results,salinas_amo)/6_final.def
SIGNOFF_DIR ?= $(CURDIR)/build/signoff
FLAT_TIMING ?= $(BUILD_DIR)/flat_timing
SIGNOFF_SUFFIX ?=

# Bounds of the flat clk tree over both levels, in ps, from the specification's clocking
FLAT_SKEW_LIMIT_PS ?= 125
FLAT_INSERTION_LIMIT_PS ?= 750

define check_rules
.PHONY: grade-layers-$(1) targets-$(1)
grade-layers-$(1):
	$$(call open_script,$(1),scripts/check_grade_layers.tcl,FINAL_LAYOUT=$$(FINAL_LAYOUT_$(1)))

targets-$(1):
	$$(call open_script,$(1),scripts/check_floorplan.tcl,CHECK_LEVEL=$(1))
	$$(call open_script,$(1),scripts/check_targets.tcl,FINAL_LAYOUT=$$(FINAL_LAYOUT_$(1)) SIGNOFF_DIR=$$(SIGNOFF_DIR) SIGNOFF_SUFFIX=$$(SIGNOFF_SUFFIX) \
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

# Reserved M7 tracks in the top's hand-off abstract, its pins and obstructions alike.
# handoff.mk adds the copied abstract as a prerequisite of both targets, because HANDOFF_DIR is set there,
# after this file is read.
.PHONY: handoff-tracks
handoff-tracks:
	$(PYTHON_EXE) scripts/check_lef_tracks.py $(HANDOFF_DIR)/salinas_amo/salinas_amo.lef salinas_amo

# Bad copy of the top's abstract with an M7 obstruction over the wire of the reserved track at x = 288.592 um
# (k = 1503), near the middle of the die. The check must fail on it and name that rectangle.
HANDOFF_TRACKS_BAD_DIR ?= $(BUILD_DIR)/handoff_tracks_bad
handoff_tracks_bad_rect := RECT 288.576 123 288.608 124

.PHONY: handoff-tracks-bad
handoff-tracks-bad:
	@mkdir -p $(HANDOFF_TRACKS_BAD_DIR)
	awk '{ print } /^[[:space:]]*OBS[[:space:]]*$$/ && !added { print "    LAYER M7 ;"; print "      $(handoff_tracks_bad_rect) ;"; added = 1 }' \
	  $(HANDOFF_DIR)/salinas_amo/salinas_amo.lef > $(HANDOFF_TRACKS_BAD_DIR)/salinas_amo.lef
	@grep -Fq "$(handoff_tracks_bad_rect) ;" $(HANDOFF_TRACKS_BAD_DIR)/salinas_amo.lef || \
	  { echo "handoff-tracks-bad: FAIL the abstract has no OBS to add the rectangle to"; exit 1; }
	@echo "handoff-tracks-bad: check of the bad abstract, output in $(HANDOFF_TRACKS_BAD_DIR)/check.log"
	@if $(PYTHON_EXE) scripts/check_lef_tracks.py $(HANDOFF_TRACKS_BAD_DIR)/salinas_amo.lef salinas_amo \
	  > $(HANDOFF_TRACKS_BAD_DIR)/check.log 2>&1; then \
	  grep '^lef_tracks:' $(HANDOFF_TRACKS_BAD_DIR)/check.log; \
	  echo "handoff-tracks-bad: FAIL the check passed the bad abstract"; exit 1; \
	fi
	@grep '^lef_tracks:' $(HANDOFF_TRACKS_BAD_DIR)/check.log
	@grep -F "FAIL obstruction M7 $(handoff_tracks_bad_rect) (line" $(HANDOFF_TRACKS_BAD_DIR)/check.log | \
	  grep -Fq "covers the reserved track x = 288.592 um" || \
	  { echo "handoff-tracks-bad: FAIL no line names $(handoff_tracks_bad_rect)"; exit 1; }
	@echo "handoff-tracks-bad: ok the check failed on the bad abstract and named the added rectangle"

# The flow's timing beside the last whole sign-off run of each level (SIGNOFF_DIR/LEVEL): the flow's
# own session after the clock tree, with both corners and estimated wires, and the routed timing of
# the repair stage, setup at SS and hold at FF in each mode. It prints the 20 worst endpoints of
# either side and judges nothing.
TIMING_BESIDE_DIR ?= $(BUILD_DIR)/timing_beside

define beside_rules
.PHONY: timing-beside-$(1)
timing-beside-$(1):
	@mkdir -p $(TIMING_BESIDE_DIR)
	@for mode in func shift; do \
	  $$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/endpoints.tcl RUN_LOG_NAME_STEM=endpoints_4_cts_$$$$mode \
	    SIGNOFF_MODE=$$$$mode ENDPOINTS_STAGE=4_cts ENDPOINTS_FILE=$(TIMING_BESIDE_DIR)/$(1)_4_cts_$$$$mode.tsv) \
	    > $(TIMING_BESIDE_DIR)/$(1)_4_cts_$$$$mode.log 2>&1 || { tail -20 $(TIMING_BESIDE_DIR)/$(1)_4_cts_$$$$mode.log; exit 1; }; \
	  for pair in "setup SS slow" "hold FF fast"; do \
	    set -- $$$$pair; \
	    python3 scripts/timing_beside.py $$$$1 $(TIMING_BESIDE_DIR)/$(1)_4_cts_$$$$mode.tsv \
	      $(SIGNOFF_DIR)/$(1)/timing/$$$$mode/$$$$2/sta.tsv --label "$(1) $$$$mode, clock tree against sign-off:" || exit 1; \
	    python3 scripts/timing_beside.py $$$$1 $(call timing_dir,$(1))/5_route_$$$${mode}_$$$$3.tsv \
	      $(SIGNOFF_DIR)/$(1)/timing/$$$$mode/$$$$2/sta.tsv --label "$(1) $$$$mode, routed against sign-off:" || exit 1; \
	  done; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call beside_rules,$(level))))

.PHONY: timing-beside
timing-beside: $(addprefix timing-beside-,$(LEVELS))

# Clock-path slew of each routed level against the constraints' clock-path limit, at the slow corner in
# both modes, one session each. Sign-off's electrical check does not hold the clock network to that limit.
CLOCK_SLEW_DIR ?= $(BUILD_DIR)/clock_slew
CLOCK_SLEW_CORNERS ?= slow

define clock_slew_rules
.PHONY: clock-slew-$(1)
clock-slew-$(1): $(gate_libs)
	@mkdir -p $(CLOCK_SLEW_DIR)
	@failed=0; for corner in $(CLOCK_SLEW_CORNERS); do for mode in func shift; do \
	  log=$(CLOCK_SLEW_DIR)/$(1)_$$$${mode}_$$$$corner.log; \
	  $$(call open_script,$(1),scripts/check_clock_slew.tcl,CORNERS=$$$$corner SIGNOFF_MODE=$$$$mode \
	    RUN_LOG_NAME_STEM=clock_slew_$$$${mode}_$$$$corner FINAL_LAYOUT=$$(FINAL_LAYOUT_$(1)) TIMING_GATE_LIBS=$(gate_libs_dir) \
	    CLOCK_SLEW_SPEF=$(CLOCK_SLEW_DIR)/$(1)_$$$$corner.spef) > $$$$log 2>&1 || failed=1; \
	  grep "^clock_slew:" $$$$log | grep -v "reading" || { tail -20 $$$$log; failed=1; }; \
	  grep -q "^clock_slew: PASS" $$$$log || failed=1; \
	done; done; exit $$$$failed
endef
$(foreach level,$(LEVELS),$(eval $(call clock_slew_rules,$(level))))

.PHONY: clock-slew
clock-slew: $(addprefix clock-slew-,$(LEVELS))
