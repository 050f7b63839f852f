# Metal-only ECO of the bank: synthesis, equivalence and simulation

# The Makefile includes neither this file nor scripts/eco.mk, so the ECO is outside the build and the
# landing checks. Their rules are those of commit 3450f9c, where the Makefile, tools/tools.mk and
# tools/sim.mk held them and where they run.

# Bank with the ECO's RTL patch, the reference of the metal-only patch, from the base's script and
# settings. A patch that does not apply exactly stops the build.
ECO_RTL_PATCH := eco/rtl.patch
ECO_SOURCES_amo_bank := $(BUILD_DIR)/eco/amo_bank/sources
SYNTH_DIR_amo_bank_eco := $(BUILD_DIR)/eco/amo_bank/synth

$(SYNTH_DIR_amo_bank_eco)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS_amo_bank) $(ECO_RTL_PATCH),$(call synth_words,amo_bank))

$(SYNTH_DIR_amo_bank_eco)/amo_bank.v $(SYNTH_DIR_amo_bank_eco)/amo_bank.sdc &: $(SYNTH_DIR_amo_bank_eco)/inputs.sha256
	@echo "synthesis: amo_bank with $(ECO_RTL_PATCH)"
	@rm -rf $(ECO_SOURCES_amo_bank) $(SYNTH_DIR_amo_bank_eco)/stages $(SYNTH_DIR_amo_bank_eco)/amo_bank.v \
		$(SYNTH_DIR_amo_bank_eco)/amo_bank.sdc
	@mkdir -p $(ECO_SOURCES_amo_bank)
	@cp --parents $(SYNTH_FILES_amo_bank) $(ECO_SOURCES_amo_bank)
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES_amo_bank) < $(ECO_RTL_PATCH) || \
		{ echo "synthesis: $(ECO_RTL_PATCH) does not apply to the bank's sources"; exit 1; }
	@$(call synth_run,amo_bank,$(SYNTH_DIR_amo_bank_eco),$(ECO_SOURCES_amo_bank))
	@grep -E "^synth:|FLOW-04[0-2]|SDC-00" $(SYNTH_DIR_amo_bank_eco)/synth.log || true
	@cat $(SYNTH_DIR_amo_bank_eco)/amo_bank.counts.txt

.PHONY: synth-amo_bank-eco
synth-amo_bank-eco: $(SYNTH_DIR_amo_bank_eco)/amo_bank.v

# Bank after the metal-only patch, against the patched RTL. The patched base must come from the
# current synthesized netlist. It runs without hints, because the base's stages no longer hold in
# the patched cone. With them the search was still open after 33 minutes, and without them it
# passed in under two minutes.
BANK_ECO_NETLIST ?= $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/eco/6_final.v
$(eval $(call equiv_netlist,eco,$(BANK_ECO_NETLIST),,$(BANK_LAYOUT_SYNTH),$(ECO_SOURCES_amo_bank)))
$(EQUIV_DIR_eco)/inputs.sha256: $(SYNTH_DIR_amo_bank_eco)/amo_bank.v

# Runs of the ECO on the patched copy of rtl/ and tb/ (scripts/eco.mk), which they build first.
# tb/amo_tb_entry_reuse.sv, from the patch, binds the entry reuse checks into every ordering table and
# a measure of the return hold-back into every bank. Both look inside the unit, so only these RTL runs
# read it and sign-off's bench does not. Each prints one line a table or bank at the end of the run.
#
# eco-bench runs every run of the ECO's bench (designs/salinas_amo_eco.json) at the built size of 14
# entries. Each run needs a clean BENCH PASS and the checks in all eight banks with no failure, the
# workload runs the goals above, workload_refill and entry_reuse at least one allocation of an entry
# freed at the same edge, and entry_reuse one behind a predecessor, a park figure within
# WORKLOAD_PARK_MAX, and a bank's return offered for ECO_HOLD_BACK_CYCLES in a window in which a new
# word waited at a full table. ECO_RTL runs the same bench on another copy of the RTL.
#
# ECO_HOLD_BACK_CYCLES is the longest offer that the return crossbar allows with room in both lanes,
# counted from the bank's ret_valid to the cycle of ret_ready. A search over every reachable state of
# the arbiter (two grants a cycle, sure sources first, first and last in round-robin order, the
# pointer past the first grant), with the other banks offering freely and each reject register empty
# for a cycle after its grant, gives 7 cycles against the banks alone and 9 when both reject registers
# compete. The shortest offer is 3 cycles.
#
# workload-refill runs workload_refill with ORDER_ENTRIES at 8 and at 14 on copies of the patched RTL,
# with the checks bound, and eco-workload-routed runs the ECO's workloads on the patched routed bank.
#
# eco-bench was seen to fail on seven copies of the patched RTL, one for each field, in which the free
# wins over allocation at a freeing edge: the free ahead of allocation in the state, the free clearing
# combined, uncombined or waiting, the free loading the cursor, and allocation skipping waits_for or
# the key. It failed on the base RTL, which reuses no entry, with ECO_HOLD_BACK_CYCLES=10, and with an
# empty file in place of the checks, so that no table had them. The key's copy, for one:
#   cp -r build/eco/src/rtl build/bad_eco_rtl
#   sed -i 's/(allocate\[e\]),$/(allocate[e] \&\& !free[e]),/' build/bad_eco_rtl/amo_order_table.sv
#   make eco-bench ECO_RTL=build/bad_eco_rtl
#   make eco-bench ECO_RTL=rtl ECO_HOLD_BACK_CYCLES=10
#   touch build/no_checks.sv && make eco-bench ECO_CHECKS=build/no_checks.sv
ECO_DESIGN := designs/salinas_amo_eco.json
ECO_RTL ?= $(ECO_SRC)/rtl
ECO_CHECKS = $(ECO_SRC)/tb/amo_tb_entry_reuse.sv
ECO_BENCH_DIR ?= $(BUILD_DIR)/eco_bench
ECO_HOLD_BACK_CYCLES ?= 9
ECO_RTL_FILES = $(ECO_RTL)/macros/fakeregfile_128x64.sv $(patsubst build/eco/src/rtl/%,$(ECO_RTL)/%, \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

# Hold the entry reuse lines and the hold-back figure of a run in LOG whose tests are TESTS:
# $(call eco_reuse_verdict,LOG,LABEL,TESTS)
eco_reuse_verdict = awk -v label="$(2)" -v tests=",$(3)," -v hold=$(ECO_HOLD_BACK_CYCLES) -v park_max=$(WORKLOAD_PARK_MAX) \
	-v listed="$(PARK_LISTED)" ' \
	$(park_listed_awk) \
	$$1 == "entry" && $$2 == "reuse:" && $$5 == "reuses," { tables++; reuses += $$4; behind += $$6; failures += $$10 } \
	$$1 == "return" && $$2 == "hold:" { banks++; if ($$6 > longest) longest = $$6; if ($$8 > waiting) waiting = $$8 } \
	$$1 == "FIGURE" && $$2 == "hold_back_park_cycles_max" { parks++; park = $$3 } \
	END { \
		bad = 0; \
		printf "%s: %d reuses, %d behind a predecessor, %d failed checks; return offered %d cycles at most, %d while a new word waited\n", \
			label, reuses, behind, failures, longest, waiting; \
		if (tables != 8 || banks != 8) { printf "%s: FAIL, checks bound in %d tables and %d banks, not 8\n", label, tables, banks; bad = 1 } \
		if (failures > 0) { printf "%s: FAIL, %d failed entry reuse checks\n", label, failures; bad = 1 } \
		if ((tests ~ /,workload_refill,/ || tests ~ /,entry_reuse,/) && reuses == 0) { \
			printf "%s: FAIL, no allocation took an entry freed at the same edge\n", label; bad = 1 } \
		if (tests ~ /,entry_reuse,/) { \
			if (behind == 0) { printf "%s: FAIL, no entry reused behind a predecessor\n", label; bad = 1 } \
			if (waiting < hold) { printf "%s: FAIL, no return offered for %d cycles while a new word waited at a full table\n", label, hold; bad = 1 } \
			if (parks != 1) { printf "%s: FAIL, FIGURE hold_back_park_cycles_max printed %d times\n", label, parks; bad = 1 } \
			else { \
				printf "%s: hold-back park at most %d cycles\n", label, park; \
				if (judge_park(label, "hold-back park", "park:hold_back:14", park)) bad = 1; \
			} \
		} \
		exit bad; \
	}' $(1) || failed=1

.PHONY: eco-bench
eco-bench: WORKLOAD_INCLUDE = $(ECO_SRC)/tb
eco-bench: eco-src
	@echo "eco-bench: the ECO's bench with the entry reuse checks, RTL from $(ECO_RTL)"
	@rm -rf $(ECO_BENCH_DIR)
	@mkdir -p $(ECO_BENCH_DIR)
	@for file in $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CHECKS); do \
		test -f $$file || { echo "eco-bench: FAIL, $$file is missing"; exit 1; }; \
	done
	@test -n "$(WORKLOAD_KIT_MODELS)" || { echo "eco-bench: FAIL, no cell models in $(PLATFORM_DIR)"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN) \
		> $(ECO_BENCH_DIR)/runs.txt
	@test -s $(ECO_BENCH_DIR)/runs.txt || { echo "eco-bench: FAIL, no runs in $(ECO_DESIGN)"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -E 's/^\+//; s/ \+/,/g'); \
		tests=$$(echo "$$plusargs" | sed -E 's/.*\+test=([a-z_]+).*/\1/'),$$(echo "$$plusargs" | sed -nE 's/.*\+then=([a-z_,]+).*/\1/p'); \
		log=$(ECO_BENCH_DIR)/$$name.log; \
		start=$$(date +%s); \
		$(WORKLOAD_SIM) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CHECKS) $$plusargs +period_ns=$(WORKLOAD_PERIOD_NS) \
			< /dev/null > $$log 2>&1; \
		status=$$?; \
		echo "eco-bench: $$name ran in $$(( $$(date +%s) - start )) s"; \
		$(call bench_verdict,$$log,eco-bench: $$name); \
		for test in $$(echo $$tests | tr , ' '); do \
			case $$test in workload|workload_refill) $(call workload_figures,$$log,eco-bench: $$name: $$test,$$test);; esac; \
		done; \
		$(call eco_reuse_verdict,$$log,eco-bench: $$name,$$tests); \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "eco-bench: PASS"; else echo "eco-bench: FAIL"; exit 1; fi

# workload_refill at both ends of the ORDER_ENTRIES range, through workload-entries
REFILL_DIR ?= $(BUILD_DIR)/workload_refill

.PHONY: workload-refill
workload-refill: eco-src
	$(MAKE_COMMAND) --no-print-directory workload-entries ENTRIES_RTL=$(ECO_RTL) ENTRIES_DIR=$(REFILL_DIR) \
		ENTRIES_TESTS=workload_refill WORKLOAD_DESIGN=$(ECO_DESIGN) WORKLOAD_INCLUDE=$(ECO_SRC)/tb \
		WORKLOAD_EXTRA_FILES=$(ECO_CHECKS)

# The ECO's workloads on the patched routed bank in every bank macro of the top's routed netlist,
# through workload-routed
ECO_BANK_NETLIST ?= $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/eco/6_final.v
ECO_ROUTED_DIR ?= $(BUILD_DIR)/eco_workload_routed
ECO_ROUTED_TESTS ?= workload workload_full workload_refill

.PHONY: eco-workload-routed
eco-workload-routed: eco-src
	$(MAKE_COMMAND) --no-print-directory workload-routed ROUTED_BANK_NETLIST=$(ECO_BANK_NETLIST) \
		ROUTED_DIR=$(ECO_ROUTED_DIR) ROUTED_TESTS="$(ECO_ROUTED_TESTS)" ROUTED_PACKAGE=$(ECO_SRC)/rtl/amo_pkg.sv \
		ROUTED_MACRO_MODELS=$(ECO_SRC)/rtl/macros/fakeregfile_128x64.sv WORKLOAD_DESIGN=$(ECO_DESIGN) \
		WORKLOAD_INCLUDE=$(ECO_SRC)/tb

# park-probe runs one test of the ECO's bench on ECO_RTL with eco/park_probe.sv bound into every park
# pipeline, once for each seed, and prints the probe's lines and the park figure. It judges no figure,
# and fails only when a run does not end in BENCH PASS.
PROBE_TEST ?= workload_refill
PROBE_SEEDS ?= 1 2
PROBE_DIR ?= $(BUILD_DIR)/park_probe

.PHONY: park-probe
park-probe: WORKLOAD_INCLUDE = $(ECO_SRC)/tb
park-probe: eco-src
	@rm -rf $(PROBE_DIR)
	@mkdir -p $(PROBE_DIR)
	@failed=0; \
	for seed in $(PROBE_SEEDS); do \
		log=$(PROBE_DIR)/$(PROBE_TEST)_seed$$seed.log; \
		$(WORKLOAD_SIM) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CHECKS) eco/park_probe.sv +test=$(PROBE_TEST) \
			+seed=$$seed +period_ns=$(WORKLOAD_PERIOD_NS) < /dev/null > $$log 2>&1; \
		status=$$?; \
		grep "^park probe:" $$log | sed -E "s/^park probe: salinas_amo_tb\.dut\.(u_bank[0-7])\.u_park_pipe\.u_park_probe/park-probe: seed $$seed: \1/"; \
		echo "park-probe: $(PROBE_TEST) seed $$seed: $$(grep -E '^FIGURE (hold_back_)?park_cycles_max' $$log | tr '\n' ' ')"; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log; then echo "park-probe: FAIL, $$log did not pass"; failed=1; fi; \
	done; \
	exit $$failed
