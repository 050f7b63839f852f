# Hand-off views

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SCRATCH ?= $(BUILD_DIR)/handoff_helper
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_MEMORY_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Files of a level
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
handoff_exports = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v .pg.v .spef)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_level = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(call handoff_libs,$(1)) \
  $(call handoff_exports,$(1)) $(call handoff_sdcs,$(1))
handoff_constraints := $(addprefix $(HANDOFF_DIR)/constraints/,amo_bank.sdc salinas_amo.sdc grade.tcl)
handoff_files := $(foreach level,$(LEVELS),$(call handoff_level,$(level))) $(handoff_constraints)

# Manifest rows: file, stage, source and corner
handoff_views_amo_bank := views
handoff_views_salinas_amo := top-views
handoff_rows = $(1)/$(1).gds:final-$(1):6_final.gds:- \
  $(1)/$(1).lef:$(handoff_views_$(1)):6_final.odb:- \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:$(handoff_views_$(1)):6_final.odb+6_final.spef:$(corner)) \
  $(1)/$(1).v:handoff-export:6_final.def:- \
  $(1)/$(1).pg.v:handoff-export:6_final.def:- \
  $(1)/$(1).spef:handoff-export:6_final.def+rcx_patterns.rules:all \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(1)/$(1)_$(mode)_$(corner).sdc:handoff-constraints:constraints/$(1).sdc+$(1).spef:$(corner)))
handoff_manifest_rows := $(foreach level,$(LEVELS),$(call handoff_rows,$(level))) \
  $(foreach file,amo_bank.sdc salinas_amo.sdc grade.tcl,constraints/$(file):repository:constraints/$(file):-)

# OpenROAD session with the flow's variables of a level, logged in the scratch folder
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(OPENROAD) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_SCRATCH)/$(1) \
  OBJECTS_DIR=$(HANDOFF_SCRATCH)/$(1)/objects REPORTS_DIR=$(HANDOFF_SCRATCH)/$(1)/reports \
  run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4)

define handoff_export_tcl
# Netlists and parasitics of a routed level

set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)

# Read the final layout through its DEF
suppress_message STA 1212
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
puts "handoff: read $level from 6_final.def"

# Write both netlists without the cells that have supply pins only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
puts "handoff: wrote $level.v and $level.pg.v, leaving out [llength $physical] physical-only masters"

# Extract with the platform's RC rules
# The tech LEF gives the cuts no resistance, so the platform's RC settings supply it first. The rules
# hold one process corner, so this one SPEF serves the slow, typical and fast views alike.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$level.spef
puts "handoff: wrote $level.spef from [file tail $::env(RCX_RULES)]"

write_db $::env(HANDOFF_ODB)
endef

define handoff_constraints_tcl
# Constraints of a routed level in one mode and corner

set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
suppress_message STA 1212

# Read the park store's view at the top as well, so that the grade derates its instances when the
# constraints time the top flat with the bank netlists
set libraries $::env([string toupper $corner]_LIB_FILES)
if {$::env(HANDOFF_MEMORY_LIB) ni $libraries} {
  lappend libraries $::env(HANDOFF_MEMORY_LIB)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Select the mode and the grade's corner as sign-off names them
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]

# Count the port budgets from the routed tree, so that each names the register nearest the mean arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: wrote the $level constraints in $::env(HANDOFF_MODE) mode at the $corner corner"
endef

$(HANDOFF_SCRATCH) $(HANDOFF_DIR)/constraints $(addprefix $(HANDOFF_DIR)/,$(LEVELS)):
	mkdir -p $@

# Rewrite a session script only when its text changes, so that its sessions rerun on new content
# The shell writes the text, not $(file), because make expands a recipe even under make -n.
$(HANDOFF_SCRATCH)/export.tcl: export HANDOFF_SCRIPT_TEXT := $(value handoff_export_tcl)
$(HANDOFF_SCRATCH)/constraints.tcl: export HANDOFF_SCRIPT_TEXT := $(value handoff_constraints_tcl)

$(HANDOFF_SCRATCH)/export.tcl $(HANDOFF_SCRATCH)/constraints.tcl: FORCE | $(HANDOFF_SCRATCH)
	@printf '%s\n' "$$HANDOFF_SCRIPT_TEXT" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Views of a level
# The copies depend on the files of final-LEVEL, views and top-views, since those phony names would
# copy again on every run.
handoff_lefs_salinas_amo := $(call results,amo_bank)/amo_bank.lef
handoff_bank_lib_salinas_amo = $(call results,amo_bank)/amo_bank_$(1).lib

define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call results,$(1))/6_final.gds | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(call results,$(1))/$(1).lef | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call results,$(1))/$(1)_%.lib | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(call handoff_exports,$(1)) $(HANDOFF_SCRATCH)/$(1)/final.odb &: $(call results,$(1))/6_final.def \
  $(handoff_lefs_$(1)) $(HANDOFF_SCRATCH)/export.tcl | $(HANDOFF_DIR)/$(1)
	@echo "handoff: netlists and parasitics of $(1)"
	$$(call handoff_session,$(1),$(HANDOFF_SCRATCH)/export.tcl,export,HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_ODB=$(HANDOFF_SCRATCH)/$(1)/final.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# The reserved-track checks of checks.mk read the top's copied abstract
handoff-tracks handoff-tracks-bad: $(HANDOFF_DIR)/salinas_amo/salinas_amo.lef

# Constraints of a level in one mode and corner
define handoff_constraint_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SCRATCH)/$(1)/final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
  constraints/$(1).sdc constraints/grade.tcl $(call handoff_bank_lib_$(1),$(3)) $(HANDOFF_MEMORY_LIB) \
  $(HANDOFF_SCRATCH)/constraints.tcl
	@echo "handoff: constraints of $(1), $(2) mode, $(3) corner"
	$$(call handoff_session,$(1),$(HANDOFF_SCRATCH)/constraints.tcl,constraints_$(2)_$(3),HANDOFF_MODE=$(2) \
	  HANDOFF_CORNER=$(3) HANDOFF_ODB=$(HANDOFF_SCRATCH)/$(1)/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/$(1).sdc HANDOFF_MEMORY_LIB=$(HANDOFF_MEMORY_LIB) HANDOFF_SDC=$$@)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraint_rules,$(level),$(mode),$(corner))))))

# Constraints as written, with the grade script that they source
$(HANDOFF_DIR)/constraints/%: constraints/% | $(HANDOFF_DIR)/constraints
	cp $< $@

# Manifest of every file with the stage that made it, its SHA-256 and the commit
# A missing or empty file fails the step, since a grouped recipe can end without writing all of its files.
# The step was seen to fail on an emptied constraints/grade.tcl and on amo_bank.pg.v moved away.
$(HANDOFF_DIR)/MANIFEST.csv: $(handoff_files) FORCE
	@missing=0; \
	for row in $(handoff_manifest_rows); do \
	  file=$(HANDOFF_DIR)/$${row%%:*}; \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@commit=$$(git rev-parse HEAD); \
	tree=clean; \
	test -z "$$(git status --porcelain)" || tree=dirty; \
	{ \
	  echo "file,stage,source,corner,bytes,sha256,commit,tree"; \
	  for row in $(handoff_manifest_rows); do \
	    set -- $$(echo $$row | tr : ' '); \
	    echo "$$1,$$2,$$3,$$4,$$(stat -c %s $(HANDOFF_DIR)/$$1),$$(sha256sum < $(HANDOFF_DIR)/$$1 | cut -d ' ' -f 1),$$commit,$$tree"; \
	  done; \
	} > $@.new
	@mv $@.new $@
	@echo "handoff: $(words $(handoff_manifest_rows)) files in $(HANDOFF_DIR), listed in $(notdir $@)"

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.csv
