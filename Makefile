# Salinas-AMO build

BUILD_DIR := $(CURDIR)/build
LEVELS := amo_bank salinas_amo
OPENROAD := $(shell command -v openroad)
PYTHON_EXE ?= python3

.PHONY: all
all: final views top-views pictures check

include tools/tools.mk
include tools/layout.mk
include tools/scan.mk
include tools/sim.mk
include model/murphi/model.mk

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
stamps = $(BUILD_DIR)/$(1)/stamps
netlist = $(BUILD_DIR)/$(1)/synth/$(1).v
constraints = $(BUILD_DIR)/$(1)/synth/$(1).sdc

# Scripts of the project in an open OpenROAD session, with the flow's variables of a level
open_script = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(OPENROAD) NUM_CORES=$(LAYOUT_THREADS) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
  run RUN_SCRIPT=$(CURDIR)/$(2) $(3)

# Rewrite a stamp only when the content of its inputs or the layout tool's settings change, so that a
# stage reruns on new content, never on dates
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(LAYOUT_VERSION) $(LAYOUT_SEED) $(LAYOUT_THREADS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ has new inputs"; fi
endef

.PHONY: FORCE
FORCE:

# Stage inputs besides the previous stage
bank_views := $(addprefix $(call results,amo_bank)/,amo_bank.lef amo_bank_slow.lib amo_bank_typ.lib amo_bank_fast.lib)
floorplan_inputs_amo_bank := $(addprefix flow/amo_bank/,config.mk pins.tcl keep_nets.tcl macros.tcl strips.tcl pdn.tcl scan_swap.tcl)
floorplan_inputs_salinas_amo := $(addprefix flow/salinas_amo/,config.mk tracks.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl) \
  $(bank_views)
place_inputs_salinas_amo := flow/salinas_amo/spine.tcl flow/salinas_amo/channels.tcl
place_inputs = $(addprefix flow/$(1)/,place.mk place.tcl scan_stitch.tcl spares.tcl) $(place_inputs_$(1)) flow/common/scan_chains.tcl \
  flow/common/write_placed.tcl flow/common/spares.tcl

# Floorplan and placement of a level
define level_rules
$(call stamps,$(1))/floorplan.sha: $(call netlist,$(1)) $(call constraints,$(1)) constraints/grade.tcl constraints/$(1).sdc \
  $(floorplan_inputs_$(1)) flow/common/pins.tcl flow/common/scan_flops.tcl FORCE
	$$(update_stamp)

$(call results,$(1))/2_floorplan.odb: $(call stamps,$(1))/floorplan.sha
	@echo "floorplan: $(1)"
	@mkdir -p $$(@D)
	cp $(call netlist,$(1)) $$(@D)/1_2_yosys.v
	cp $(call constraints,$(1)) $$(@D)/1_2_yosys.sdc
	$$(call layout_flow,$(1),do-1_synth do-floorplan)

$(call stamps,$(1))/place.sha: $(call results,$(1))/2_floorplan.odb $(call results,$(1))/2_floorplan.sdc \
  $(call place_inputs,$(1)) FORCE
	$$(update_stamp)

$(call results,$(1))/3_place.odb $(call results,$(1))/3_place.def &: $(call stamps,$(1))/place.sha
	@echo "place: $(1)"
	$$(call layout_flow,$(1),do-place)

$(call results,$(1))/2_floorplan.sdc: $(call results,$(1))/2_floorplan.odb
$(call results,$(1))/3_place.sdc: $(call results,$(1))/3_place.odb

.PHONY: floorplan-$(1) place-$(1) check-$(1) timing-$(1)
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(call results,$(1))/3_place.def

$(call stamps,$(1))/picture.sha: $(call results,$(1))/3_place.def flow/common/picture.tcl FORCE
	$$(update_stamp)

runs/$(1)_placed.png: $(call stamps,$(1))/picture.sha
	QT_QPA_PLATFORM=offscreen $$(call open_script,$(1),flow/common/picture.tcl,PICTURE=$(CURDIR)/$$@ \
	  PICTURE_DEF=$(call results,$(1))/3_place.def)

# Placed level with its spare cells marked
runs/$(1)_spares.png: $(call stamps,$(1))/picture.sha
	QT_QPA_PLATFORM=offscreen $$(call open_script,$(1),flow/common/picture.tcl,PICTURE=$(CURDIR)/$$@ \
	  PICTURE_DEF=$(call results,$(1))/3_place.def PICTURE_MARK=spare_*)

# Timing of the placed level at the slow corner, and its cell counts
timing-$(1): $(call results,$(1))/3_place.odb
	$$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing)

# Hold the placed level to its floorplan and scan targets, and to constraints that match and cover it
check-$(1): $(call results,$(1))/3_place.def
	$$(call open_script,$(1),scripts/check_placed.tcl)
	$$(call open_script,$(1),scripts/check_floorplan.tcl,CHECK_LEVEL=$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Clock tree, routing and GDS of a level
route_inputs = flow/$(1)/route.mk flow/$(1)/cts.tcl $(route_inputs_$(1)) flow/common/cts_repair.tcl flow/common/gated_trees.tcl tools/hooks/clock_layers.tcl tools/hooks/clock_first.tcl
route_inputs_salinas_amo := flow/salinas_amo/bank_clocks.tcl flow/common/clock_slew_repair.tcl
final_inputs = flow/common/gds_without_dates.py

# Routed timing in one OpenROAD session a corner and mode, from a stage's DEF, into
# build/LEVEL/timing: $(call routed_timing,LEVEL,STAGE,CORNERS)
eco_inputs = tools/hooks/eco.tcl flow/common/routed_timing.tcl flow/common/eco_timing.tcl flow/common/icg_liberty.py
timing_dir = $(BUILD_DIR)/$(1)/timing

# Copies of the kit's sequential libraries whose clock gates pass the clock in every mode
gate_libs_dir = $(BUILD_DIR)/liberty/gates
gate_libs = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(gate_libs_dir)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(gate_libs_dir)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/common/icg_liberty.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/common/icg_liberty.py $< $@
routed_timing = @mkdir -p $(call timing_dir,$(1)) && for corner in $(3); do for mode in func shift; do \
	  $(call open_script,$(1),flow/common/routed_timing.tcl,CORNERS=$$corner SIGNOFF_MODE=$$mode \
	    RUN_LOG_NAME_STEM=routed_timing_$(2)_$${mode}_$$corner TIMING_DEF=$(call results,$(1))/$(2).def TIMING_GATE_LIBS=$(gate_libs_dir) \
	    TIMING_SPEF=$(call timing_dir,$(1))/$(2).spef TIMING_ENDPOINTS=$(call timing_dir,$(1))/$(2)_$${mode}_$$corner.tsv) \
	    > $(call timing_dir,$(1))/$(2)_$${mode}_$$corner.log 2>&1 || { tail -20 $(call timing_dir,$(1))/$(2)_$${mode}_$$corner.log; exit 1; }; \
	  grep "^routed timing:" $(call timing_dir,$(1))/$(2)_$${mode}_$$corner.log | sed "s/^/$(1) $(2): /"; \
	done; done

# Setup or hold repair of a routed stage in one corner, from its routed timing:
# $(call eco_timing,LEVEL,CHECK,CORNER,FROM,TO)
eco_timing = $(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=$(5) \
  CORNERS=$(3) ECO_CHECK=$(2) ECO_FROM=$(4) ECO_TO=$(5) ECO_SPEF=$(call timing_dir,$(1))/$(4).spef \
  ECO_ENDPOINTS="$(call timing_dir,$(1))/$(4)_func_$(3).tsv $(call timing_dir,$(1))/$(4)_shift_$(3).tsv")
final_inputs_salinas_amo := $(call results,amo_bank)/6_final.gds

define route_rules
$(call stamps,$(1))/cts.sha: $(call results,$(1))/3_place.odb $(call results,$(1))/3_place.sdc $(call route_inputs,$(1)) FORCE
	$$(update_stamp)

$(call results,$(1))/4_cts.odb: $(call stamps,$(1))/cts.sha
	@echo "clock tree: $(1)"
	$$(call layout_flow,$(1),do-cts)

$(call stamps,$(1))/grt.sha: $(call results,$(1))/4_cts.odb $(call route_inputs,$(1)) FORCE
	$$(update_stamp)

$(call results,$(1))/5_1_grt.odb: $(call stamps,$(1))/grt.sha
	@echo "global route: $(1)"
	$$(call layout_flow,$(1),do-grt)

$(call stamps,$(1))/route.sha: $(call results,$(1))/5_1_grt.odb $(call route_inputs,$(1)) FORCE
	$$(update_stamp)

$(call results,$(1))/5_3_fillcell.odb: $(call stamps,$(1))/route.sha
	@echo "detailed route: $(1)"
	$$(call layout_flow,$(1),do-5_2_route do-5_3_fillcell)

$(call stamps,$(1))/eco.sha: $(call results,$(1))/5_3_fillcell.odb $(eco_inputs) FORCE
	$$(update_stamp)

$(call results,$(1))/5_route.odb: $(call stamps,$(1))/eco.sha | $(gate_libs)
	@echo "eco: $(1)"
	$$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/tools/hooks/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$$(call routed_timing,$(1),5_4_eco,slow)
	$$(call eco_timing,$(1),setup,slow,5_4_eco,5_5_eco_setup)
	$$(call routed_timing,$(1),5_5_eco_setup,fast)
	$$(call eco_timing,$(1),hold,fast,5_5_eco_setup,5_route)
	$$(call routed_timing,$(1),5_route,slow fast)
	$$(call layout_flow,$(1),do-5_route.sdc)

$(call stamps,$(1))/final.sha: $(call results,$(1))/5_route.odb $(call route_inputs,$(1)) $(final_inputs) $(final_inputs_$(1)) FORCE
	$$(update_stamp)

$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.def $(call results,$(1))/6_final.v \
  $(call results,$(1))/6_final.gds &: $(call stamps,$(1))/final.sha
	@echo "final: $(1)"
	$$(call layout_flow,$(1),do-finish do-gds)
	$(PYTHON_EXE) flow/common/gds_without_dates.py $(call results,$(1))/6_final.gds

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $(call results,$(1))/4_cts.odb
grt-$(1): $(call results,$(1))/5_1_grt.odb
route-$(1): $(call results,$(1))/5_3_fillcell.odb
eco-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(call results,$(1))/6_final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Pictures of the routed levels, with their signal wires
define routed_picture
$(call stamps,$(1))/routed_picture.sha: $(call results,$(1))/6_final.def flow/common/picture.tcl FORCE
	$$(update_stamp)

runs/$(1)_routed.png: $(call stamps,$(1))/routed_picture.sha
	QT_QPA_PLATFORM=offscreen $$(call open_script,$(1),flow/common/picture.tcl,PICTURE=$(CURDIR)/$$@ \
	  PICTURE_DEF=$(call results,$(1))/6_final.def PICTURE_WIRES=1 PICTURE_PIXELS=1000)
endef
$(foreach level,$(LEVELS),$(eval $(call routed_picture,$(level))))

.PHONY: cts grt route final
cts: $(addprefix cts-,$(LEVELS))
grt: $(addprefix grt-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))

.PHONY: floorplan place check
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))

# Bank views for the top: an abstract and Liberty at each corner, each corner in a session of its own.
# The top is synthesized against the slow view, so its synthesis waits for them.
$(BUILD_DIR)/salinas_amo/synth/inputs.sha256: $(bank_views)

.PHONY: views
views: $(bank_views)

level_views = $(addprefix $(call results,$(1))/,$(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib)

define views_rules
$(call stamps,$(1))/views.sha: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.sdc flow/common/views.tcl FORCE
	$$(update_stamp)

$(call level_views,$(1)) &: $(call stamps,$(1))/views.sha
	for corner in slow typ fast; do \
	  $$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner VIEW_CORNER=$$$$corner) || exit 1; \
	done

$(call results,$(1))/6_final.sdc: $(call results,$(1))/6_final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# Views of the top for the slice
.PHONY: top-views
top-views: $(call level_views,salinas_amo)

# Spare cells of each placed level: count, mix, area, leakage and utilization, into build/LEVEL/spares.txt
.PHONY: spare-report
spare-report: $(foreach level,$(LEVELS),$(call results,$(level))/3_place.def)
	$(foreach level,$(LEVELS),$(call open_script,$(level),scripts/spare_report.tcl,SPARE_DEF=$(call results,$(level))/3_place.def \
	  SPARE_SYNTH_COUNTS=$(BUILD_DIR)/$(level)/synth/$(level).counts.txt) > $(BUILD_DIR)/$(level)/spares.log 2>&1 && \
	  grep "^spares:" $(BUILD_DIR)/$(level)/spares.log > $(BUILD_DIR)/$(level)/spares.txt && cat $(BUILD_DIR)/$(level)/spares.txt &&) true

# Pictures of the placed levels
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png runs/$(level)_spares.png)

# Flow of a landing: the bank through placement, checked
.PHONY: ci-flow
ci-flow: place-amo_bank check-amo_bank

# Checks of a landing, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off of each level, bank first, then flat timing and the project's own checks of the routed
# levels and of the top's hand-off abstract. Every step runs, and the target fails if any of them failed.
# The steps call make as $(MAKE_COMMAND), never as $(MAKE), because make runs a recipe line that names
# $(MAKE) even under make -n, and this line would then run the sign-off. The sub-makes still get the
# flags, the command line's variables and make 4.4's fifo jobserver through MAKEFLAGS.
.PHONY: signoff
signoff: all
	@failed=""; \
	for step in "signoff run signoff/amo_bank.toml" "signoff run signoff/salinas_amo.toml" \
	  "$(MAKE_COMMAND) flat-timing" \
	  "$(MAKE_COMMAND) scan-shift SCAN_STAGE=6_final" "$(MAKE_COMMAND) reset-four-state" \
	  "$(MAKE_COMMAND) park-contention" "$(MAKE_COMMAND) clock-slew" "$(MAKE_COMMAND) grade-layers" \
	  "$(MAKE_COMMAND) grade-layers-bad" "$(MAKE_COMMAND) handoff-tracks" "$(MAKE_COMMAND) handoff-tracks-bad" \
	  "$(MAKE_COMMAND) targets" "$(MAKE_COMMAND) workload-routed"; do \
	  echo "signoff: $$step"; $$step || failed="$$failed, $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed$${failed#,}"; exit 1; fi; \
	echo "signoff: every step passed"

# Project checks of the routed levels
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
