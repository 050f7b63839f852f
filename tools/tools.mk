# Synthesis and equivalence with gatesyn and eqcheck

BUILD_DIR ?= $(CURDIR)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner in every threshold, RVT first because the first library sets the units
SYNTH_VTS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MEMORY_LIB := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF_DIR)/fakeregfile_128x64.lef
KIT_RC := $(PLATFORM_DIR)/setRC.tcl

# Effort, and the price of the leakiest threshold, raised if SLVT passes 32% of the cells
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.04

# Bank view for the top. The top Makefile builds it before the top's synthesis. Its presence is never
# tested while make reads the files, since a clean build would then take the bank as a black box.
AMO_BANK_LIB ?= $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/base/amo_bank_slow.lib

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

# Sources of a level, from its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_FILES_amo_bank = $(call design_files,amo_bank)
SYNTH_FILES_salinas_amo = $(call design_files,salinas_amo)
SYNTH_RESETS_amo_bank := rst_n
SYNTH_RESETS_salinas_amo := rst_n reg_rst_n
SYNTH_MACRO_LIBS_amo_bank := $(MEMORY_LIB)
SYNTH_MACRO_LIBS_salinas_amo := $(MEMORY_LIB) $(AMO_BANK_LIB)
SYNTH_BLACKBOXES_amo_bank :=
SYNTH_KEEP_NETS_amo_bank := free[*] found full advance u_order_table*entry_free[*] u_order_table*free_pick[*]
SYNTH_KEEP_NETS_salinas_amo :=
SYNTH_BLACKBOXES_salinas_amo :=

.PHONY: FORCE synth equiv
FORCE:

# Rewrite a stamp only when the content of its inputs or the words of its recipe change
# $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

# Synthesis script on a level's sources, copied under a folder: $(call synth_run,LEVEL,OUT,SOURCES)
synth_run = SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1))" \
	SYNTH_LEFS="$(KIT_LEFS)" \
	SYNTH_RC=$(KIT_RC) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_RESETS="$(SYNTH_RESETS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_KEEP_NETS="$(SYNTH_KEEP_NETS_$(1))" \
	SYNTH_FILES="$(addprefix $(3)/,$(SYNTH_FILES_$(1)))" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	gatesyn tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
synth_words = $(GATESYN_VERSION) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_RESETS_$(1)) $(SYNTH_BLACKBOXES_$(1)) \
	$(SYNTH_KEEP_NETS_$(1))

# Synthesis of one level
define synth_level
SYNTH_DIR_$(1) := $(BUILD_DIR)/$(1)/synth
SYNTH_INPUTS_$(1) = $$(SYNTH_FILES_$(1)) constraints/grade.tcl constraints/$(1).sdc tools/synth.tcl \
	$$(SLOW_LIBS) $$(SYNTH_MACRO_LIBS_$(1)) $$(KIT_LEFS) $$(KIT_RC)

# The netlist is the same at any thread count, so the threads stay out of the stamp.
$$(SYNTH_DIR_$(1))/inputs.sha256: FORCE
	$$(call content_stamp,$$(SYNTH_INPUTS_$(1)),$$(call synth_words,$(1)))

$$(SYNTH_DIR_$(1))/$(1).v $$(SYNTH_DIR_$(1))/$(1).sdc &: $$(SYNTH_DIR_$(1))/inputs.sha256
	@echo "synthesis: $(1)"
	@rm -rf $$(SYNTH_DIR_$(1))/stages $$(SYNTH_DIR_$(1))/sources $$(SYNTH_DIR_$(1))/$(1).v $$(SYNTH_DIR_$(1))/$(1).sdc
	@mkdir -p $$(SYNTH_DIR_$(1))/sources
	@cp --parents $$(SYNTH_FILES_$(1)) $$(SYNTH_DIR_$(1))/sources
	@$$(call synth_run,$(1),$$(SYNTH_DIR_$(1)),$$(SYNTH_DIR_$(1))/sources)
	@grep -E "^synth:|FLOW-04[0-2]|SDC-00" $$(SYNTH_DIR_$(1))/synth.log || true
	@cat $$(SYNTH_DIR_$(1))/$(1).counts.txt

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_DIR_$(1))/$(1).v
synth: synth-$(1)
endef

$(eval $(call synth_level,amo_bank))
$(eval $(call synth_level,salinas_amo))

# Equivalence of a bank netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with every input one folder below. Scan outputs come off both designs and scan_en is held at 0.
EQUIV_WALL_S ?= 3600
EQUIV_LIBS = $(SLOW_LIBS) $(MEMORY_LIB)

define equiv_netlist
EQUIV_DIR_$(1) := $(BUILD_DIR)/amo_bank/synth/equiv/$(1)
EQUIV_SOURCES_$(1) := $(or $(5),$(SYNTH_DIR_amo_bank)/sources)

$$(EQUIV_DIR_$(1))/inputs.sha256: $(2) FORCE
	$$(call content_stamp,$$(addprefix $$(EQUIV_SOURCES_$(1))/,$$(SYNTH_FILES_amo_bank)) $(2) $(4) tools/equiv.yaml tools/drop_ports.tcl tools/tools.mk $$(EQUIV_LIBS),$(EQCHECK_VERSION) $(GATESYN_VERSION) $$(EQUIV_WALL_S) $$(TOOL_THREADS))

$$(EQUIV_DIR_$(1))/passed: $$(EQUIV_DIR_$(1))/inputs.sha256
	@echo "equivalence: $(2) against the RTL in $$(EQUIV_SOURCES_$(1))"
	@$(if $(4),cmp -s $(4) $$(SYNTH_DIR_amo_bank)/amo_bank.v || \
		{ echo "equivalence: $(2) comes from an older synthesized netlist and must be placed again"; exit 1; })
	@rm -rf $$(EQUIV_DIR_$(1))/in $$(EQUIV_DIR_$(1))/passed
	@mkdir -p $$(EQUIV_DIR_$(1))/in
	@gatesyn ref --top amo_bank $$(addprefix --lib ,$$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $$(EQUIV_DIR_$(1))/in/ref.findings -o $$(EQUIV_DIR_$(1))/in/ref.v \
		$$(addprefix $$(EQUIV_SOURCES_$(1))/,$$(SYNTH_FILES_amo_bank)) \
		> $$(EQUIV_DIR_$(1))/ref.log 2>&1 || { tail -20 $$(EQUIV_DIR_$(1))/ref.log; exit 1; }
	@tclsh tools/drop_ports.tcl $(2) $$(EQUIV_DIR_$(1))/in/net.v scan_out
	@$(if $(3),cp -r $(3) $$(EQUIV_DIR_$(1))/in/stages)
	@sed -e 's|@LIBS@|$$(foreach lib,$$(EQUIV_LIBS),"$$(lib)",)|; s|,\]|]|' \
		-e 's|@HINTS@|$(if $(3),"in/stages")|' \
		-e 's|@WALL@|$$(EQUIV_WALL_S)|; s|@THREADS@|$$(TOOL_THREADS)|' tools/equiv.yaml > $$(EQUIV_DIR_$(1))/job.yaml
	@cd -P $$(EQUIV_DIR_$(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$$$?; tail -5 eqcheck.out; echo "equivalence: $(1) exit $$$$status"; test $$$$status -eq 0
	@touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $$(EQUIV_DIR_$(1))/passed
endef

# Synthesized bank, with the stages of its own run as hints
$(eval $(call equiv_netlist,synth,$(SYNTH_DIR_amo_bank)/amo_bank.v,$(SYNTH_DIR_amo_bank)/stages))
equiv: equiv-synth

# Placed and scan-stitched bank, which the flow names, with the flow's copy of the synthesized netlist
BANK_LAYOUT_NETLIST ?= $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/base/3_place.v
BANK_LAYOUT_SYNTH ?= $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/base/1_2_yosys.v
$(eval $(call equiv_netlist,layout,$(BANK_LAYOUT_NETLIST),$(SYNTH_DIR_amo_bank)/stages,$(BANK_LAYOUT_SYNTH)))
