# Simulation with Poppy

BUILD_DIR ?= $(CURDIR)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

# Four-state reset simulation: every flop starts at X, and no control output may be X or Z from the
# first reset on. One run starts with both resets and then applies each alone, and one each starts
# with a single reset and checks the outputs of its own domain. RESET_X_RTL points the runs at
# another copy of the RTL.
#
# They were seen to fail on a copy whose output queue count has no reset, which leaves l2_req_valid,
# rsp0_valid and rsp1_valid at X after reset:
#   cp -r rtl build/tbh/xbad/rtl
#   sed -i "s/^      count <= '0;$/      count <= count;/" build/tbh/xbad/rtl/amo_out_queue.sv
#   make reset-four-state RESET_X_RTL=build/tbh/xbad/rtl
#
# The run rst_n_in_read asserts rst_n 0.05 ns before the clk edge at which the register block
# captures a read's data, and holds the synchronized reset at X until 0.05 ns after that edge. A read
# of TAKEN, with a count of 11, and one of STATUS must each return the whole normal value or the whole
# reset answer. RESET_X_STARTS=rst_n_in_read runs it alone. It was seen to fail on a copy whose read
# data took the synchronized reset as its select, with TAKEN bits 3, 1 and 0 and STATUS bits 1 and 0 at X:
#   mkdir -p build/tbh/rdbad && cp -r rtl build/tbh/rdbad/
#   sed -i "s/answer_normally ? value/rst_n ? value/" build/tbh/rdbad/rtl/amo_reg_block.sv
#   make reset-four-state RESET_X_RTL=build/tbh/rdbad/rtl RESET_X_STARTS=rst_n_in_read
RESET_X_RTL ?= rtl
RESET_X_DIR ?= $(BUILD_DIR)/reset_four_state
RESET_X_WALL_S ?= 300
RESET_X_STARTS := both rst_n reg_rst_n rst_n_in_read
RESET_X_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_FILES = $(patsubst rtl/%,$(RESET_X_RTL)/%,rtl/macros/fakeregfile_128x64.sv \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/salinas_amo.json"))["files"]))')) \
	tb/salinas_amo_reset_x_tb.sv

.PHONY: reset-four-state
reset-four-state:
	@echo "reset-four-state: salinas_amo from X, RTL in $(RESET_X_RTL)"
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	@for file in $(RESET_X_CELLS) $(RESET_X_FILES); do \
		test -f $$file || { echo "reset-four-state: FAIL, $$file is missing"; exit 1; }; \
	done
	@failed=0; \
	for start in $(RESET_X_STARTS); do \
		log=$(RESET_X_DIR)/$$start.log; \
		(cd $(RESET_X_DIR) && timeout $(RESET_X_WALL_S) poppy sim --timescale 1ns/1ps --top salinas_amo_reset_x_tb \
			--threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify -v $(RESET_X_CELLS) \
			$(abspath $(RESET_X_FILES)) +power_up=$$start) > $$log 2>&1; \
		status=$$?; \
		grep "^reset_four_state:" $$log; \
		grep -iE "error|fatal" $$log | head -6; \
		if [ $$status -eq 0 ] && grep -qx "RESET FOUR STATE PASS" $$log && ! grep -q "RESET FOUR STATE FAIL" $$log; then \
			echo "reset-four-state: $$start: pass"; \
		else \
			echo "reset-four-state: $$start: fail, exit $$status, log in $$log"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "reset-four-state: PASS"; else echo "reset-four-state: FAIL"; exit 1; fi

# Sustained workload against the specification's goals: at least 2.0 atomics taken and 2.0 returned a
# cycle, and every park within 9 cycles. workload-entries runs it on copies of the RTL with
# ORDER_ENTRIES at each end of its accepted range, and workload-routed on the routed netlists of both
# levels. Each figure must be printed exactly once, and the rates from the window's counts must meet the
# bounds too.
#
# Both were seen to fail with a bound set tighter than the figures, and workload-routed on a copy of
# the bank netlist with every AND2x2 made an OR2x2, which sent L2 operations with bad opcodes from cycle 46:
#   make workload-entries WORKLOAD_PARK_MAX=5
#   make workload-routed WORKLOAD_TAKE_MIN=2.5
#   sed s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/g build/amo_bank/results/asap7/amo_bank/base/6_final.v > build/bad_bank.v
#   make workload-routed ROUTED_BANK_NETLIST=build/bad_bank.v ROUTED_TESTS=workload
#
# The second run, workload_full, keeps every ordering-table entry of every bank in use. A new word
# starts in a bank when one of its words has six returns left at the ports, which brings its first
# atomic to stage L just after the bank frees that word's entry, and every other atomic joins a word
# whose page has not had its notice yet. Its figures are held to the same bounds. The testbench also
# rebuilds each bank's table from the returns at the ports and fails the run itself when a bank had a
# free entry in more than 15% of the window, or a new word reached stage L with no entry free.
# WORKLOAD_FULL_ARGS adds plusargs to it. It was seen to fail with a park bound under its figure of 7,
# with 4 words a bank, with notices 48 cycles after a page's first atomic, which turned the words over
# too fast to keep the table full, with new words started at 8 returns left, which reached stage L
# before their entries were free and took 1.956 a cycle with parks of 31 cycles at 8 entries, on the
# bad bank netlist above, and with a take bound of 2.5 on the routed netlists:
#   make workload-entries WORKLOAD_PARK_MAX=6
#   make workload-entries ENTRIES_TESTS=workload_full WORKLOAD_FULL_ARGS=+live_words=4
#   make workload-entries ENTRIES_TESTS=workload_full WORKLOAD_FULL_ARGS=+notice_delay=48
#   make workload-entries ENTRIES_TESTS=workload_full WORKLOAD_FULL_ARGS=+returns_left=8
#   make workload-routed ROUTED_BANK_NETLIST=build/bad_bank.v ROUTED_TESTS=workload_full
#   make workload-routed ROUTED_TESTS=workload_full WORKLOAD_TAKE_MIN=2.5
WORKLOAD_TAKE_MIN ?= 2.0
WORKLOAD_RETURN_MIN ?= 2.0
WORKLOAD_PARK_MAX ?= 9
WORKLOAD_FULL_ARGS ?=
WORKLOAD_WALL_S ?= 600
WORKLOAD_PERIOD_NS ?= 1.25
WORKLOAD_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
WORKLOAD_DESIGN ?= designs/salinas_amo.json
WORKLOAD_INCLUDE ?= tb
WORKLOAD_EXTRA_FILES ?=
WORKLOAD_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WORKLOAD_DESIGN)"))["bench"]["files"]))') \
	$(WORKLOAD_EXTRA_FILES)
WORKLOAD_SIM = timeout $(WORKLOAD_WALL_S) poppy sim --timescale 1ns/1ps --top salinas_amo_tb --threads $(TOOL_THREADS) \
	--build-threads $(TOOL_THREADS) -nospecify -I$(WORKLOAD_INCLUDE) $(addprefix -v ,$(WORKLOAD_KIT_MODELS))

# Judge one run's log with the run's exit code in status: $(call bench_verdict,LOG,LABEL)
bench_verdict = grep -E "^(workload(_full|_refill)?:|entry_reuse:|reuse behind|FIGURE )" $(1); grep -iE "error|fatal" $(1) | head -6; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1); then \
		echo "$(2): bench pass"; \
	else \
		echo "$(2): FAIL, exit $$status without a clean BENCH PASS, log in $(1)"; failed=1; \
	fi

# Park misses listed in signoff/pending: a row park:TEST:ENTRIES FIGURE, then its reason. A run of TEST at
# ENTRIES whose park figure is over WORKLOAD_PARK_MAX is a listed miss when the figure is at most the
# listed FIGURE, and fails when it is over it. A listed row whose run meets the bound fails too, so
# that a row is taken out once the miss is gone. The awk programs below read these pairs. Both ways
# were seen to fail: eco-bench on the base RTL (workload_refill 11 and hold-back 12, over the listed 10
# and 11) and with a bound that the runs meet (rows that must go):
#   make eco-bench ECO_RTL=rtl
#   make eco-bench WORKLOAD_PARK_MAX=11
PARK_LISTED := $(shell awk '$$1 ~ /^park:[a-z_]+:[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ { printf " %s=%s", $$1, $$2 }' signoff/pending 2>/dev/null)
park_listed_awk = \
	function listed_figure(key,   n, i, pair, parts) { \
		n = split(listed, pair, " "); \
		for (i = 1; i <= n; i++) { split(pair[i], parts, "="); if (parts[1] == key) return parts[2] + 0 } \
		return -1; \
	} \
	function judge_park(label, what, key, park,   allowed) { \
		allowed = listed_figure(key); \
		if (park <= park_max) { \
			if (allowed >= 0) { printf "%s: FAIL, %s meets %s cycles, so signoff/pending row %s must go\n", label, what, park_max, key; return 1 } \
			return 0; \
		} \
		if (allowed >= 0 && park <= allowed) { \
			printf "%s: MISS, %s %d cycles over %s, listed in signoff/pending as %s at %d\n", label, what, park, park_max, key, allowed; \
			return 0; \
		} \
		printf "%s: FAIL, %s %d cycles over %s cycles%s\n", label, what, park, park_max, \
			(allowed >= 0 ? sprintf(" and over the %d listed in signoff/pending as %s", allowed, key) : ""); \
		return 1; \
	}

# Hold the figures and window counts of workload run TEST in LOG to the bounds, at ENTRIES entries
# (default the built 14): $(call workload_figures,LOG,LABEL,TEST[,ENTRIES])
workload_figures = awk -v label="$(2)" -v test="$(3)" -v take_min=$(WORKLOAD_TAKE_MIN) -v return_min=$(WORKLOAD_RETURN_MIN) \
	-v park_max=$(WORKLOAD_PARK_MAX) -v entries=$(or $(4),14) -v listed="$(PARK_LISTED)" ' \
	$(park_listed_awk) \
	BEGIN { \
		count = split("take_per_cycle return_per_cycle park_cycles_max" \
			(test ~ /^workload_(full|refill)$$/ ? " live_words_max full_window_share_min" : ""), names, " "); \
		take_min += 0; return_min += 0; park_max += 0; \
	} \
	$$1 == "FIGURE" { seen[$$2]++; value[$$2] = $$3 } \
	$$1 == test ":" && /: window of [0-9]+ cycles, [0-9]+ taken, [0-9]+ returned$$/ { window = $$4; taken = $$6; returned = $$8 } \
	END { \
		bad = 0; \
		for (i = 1; i <= count; i++) \
			if (seen[names[i]] != 1 || value[names[i]] !~ /^[0-9]+(\.[0-9]+)?$$/) { \
				printf "%s: FAIL, FIGURE %s printed %d times, last value \"%s\"\n", label, names[i], seen[names[i]], value[names[i]]; \
				bad = 1; \
			} \
		if (window + 0 <= 0) { printf "%s: FAIL, no workload window summary\n", label; bad = 1 } \
		if (bad) exit 1; \
		take = value["take_per_cycle"] + 0; back = value["return_per_cycle"] + 0; park = value["park_cycles_max"] + 0; \
		printf "%s: take %.3f and return %.3f a cycle, park at most %d cycles, %d taken and %d returned in %d cycles\n", \
			label, take, back, park, taken, returned, window; \
		if (take < take_min || taken / window < take_min) { printf "%s: FAIL, take under %s a cycle\n", label, take_min; bad = 1 } \
		if (back < return_min || returned / window < return_min) { printf "%s: FAIL, return under %s a cycle\n", label, return_min; bad = 1 } \
		if (judge_park(label, "park", "park:" test ":" entries, park)) bad = 1; \
		exit bad; \
	}' $(1) || failed=1

# Both workload runs at each end of the accepted ORDER_ENTRIES range, on copies of the RTL in
# ENTRIES_DIR. The sed rewrites the package that sets the parameter, and the runs stop if the copy
# does not say the new value, so a missed substitution can never run the unchanged size twice.
ENTRIES_RTL ?= rtl
ENTRIES_DIR ?= $(BUILD_DIR)/workload_entries
ENTRIES_SIZES ?= 8 14
ENTRIES_TESTS ?= workload workload_full
ENTRIES_FILES = macros/fakeregfile_128x64.sv \
	$(patsubst rtl/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/salinas_amo.json"))["files"]))'))

.PHONY: workload-entries
workload-entries:
	@echo "workload-entries: ORDER_ENTRIES at $(ENTRIES_SIZES), RTL from $(ENTRIES_RTL)"
	@rm -rf $(ENTRIES_DIR)
	@mkdir -p $(ENTRIES_DIR)
	@for file in $(WORKLOAD_BENCH_FILES) $(addprefix $(ENTRIES_RTL)/,$(ENTRIES_FILES)); do \
		test -f $$file || { echo "workload-entries: FAIL, $$file is missing"; exit 1; }; \
	done
	@test -n "$(WORKLOAD_KIT_MODELS)" || { echo "workload-entries: FAIL, no cell models in $(PLATFORM_DIR)"; exit 1; }
	@package=$$(cd $(ENTRIES_RTL) && grep -l "^ *localparam int ORDER_ENTRIES = [0-9]*;" *.sv); \
	test $$(echo $$package | wc -w) -eq 1 || { echo "workload-entries: FAIL, ORDER_ENTRIES set in '$$package'"; exit 1; }; \
	failed=0; \
	for entries in $(ENTRIES_SIZES); do \
		copy=$(ENTRIES_DIR)/entries_$$entries; \
		mkdir -p $$copy; \
		cp -r $(ENTRIES_RTL) $$copy/rtl; \
		sed -i -E "s/^( *localparam int ORDER_ENTRIES = )[0-9]+;/\1$$entries;/" $$copy/rtl/$$package; \
		if ! grep -q "^ *localparam int ORDER_ENTRIES = $$entries;" $$copy/rtl/$$package; then \
			echo "workload-entries: FAIL, $$copy/rtl/$$package does not set ORDER_ENTRIES to $$entries"; failed=1; continue; \
		fi; \
		echo "workload-entries: ORDER_ENTRIES $$entries in $$copy/rtl/$$package"; \
		for test in $(ENTRIES_TESTS); do \
			log=$$copy/$$test.log; \
			start=$$(date +%s); \
			$(WORKLOAD_SIM) $(addprefix $$copy/rtl/,$(ENTRIES_FILES)) $(WORKLOAD_BENCH_FILES) \
				+test=$$test +period_ns=$(WORKLOAD_PERIOD_NS) $$(test $$test = workload_full && echo $(WORKLOAD_FULL_ARGS)) \
				> $$log 2>&1; \
			status=$$?; \
			echo "workload-entries: ORDER_ENTRIES $$entries $$test ran in $$(( $$(date +%s) - start )) s"; \
			$(call bench_verdict,$$log,workload-entries: ORDER_ENTRIES $$entries $$test); \
			$(call workload_figures,$$log,workload-entries: ORDER_ENTRIES $$entries $$test,$$test,$$entries); \
		done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "workload-entries: PASS"; else echo "workload-entries: FAIL"; exit 1; fi

# Both workload runs and the reset tests on the routed top with the routed bank in place of each bank
# macro, with the kit's zero-delay cell models and the park store's model. The kit models RVT cells
# only, so renamed copies stand in for LVT and SLVT. The testbench holds scan_en, test_mode and
# scan_in at 0.
# A broken netlist spins to the testbench's watchdog, which ROUTED_MAX_CYCLES brings down to about
# three times the longest passing run.
ROUTED_TOP_NETLIST ?= $(BUILD_DIR)/salinas_amo/results/asap7/salinas_amo/base/6_final.v
ROUTED_BANK_NETLIST ?= $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/base/6_final.v
ROUTED_MACRO_MODELS ?= rtl/macros/fakeregfile_128x64.sv
ROUTED_PACKAGE ?= rtl/amo_pkg.sv
ROUTED_DIR ?= $(BUILD_DIR)/workload_routed
ROUTED_TESTS ?= workload workload_full reset_clk reset_reg reset_both
ROUTED_MAX_CYCLES ?= 100000

.PHONY: workload-routed
workload-routed:
	@echo "workload-routed: $(ROUTED_TOP_NETLIST) with $(ROUTED_BANK_NETLIST)"
	@rm -rf $(ROUTED_DIR)
	@mkdir -p $(ROUTED_DIR)/models
	@for file in $(ROUTED_TOP_NETLIST) $(ROUTED_BANK_NETLIST) $(ROUTED_MACRO_MODELS) $(ROUTED_PACKAGE) $(WORKLOAD_BENCH_FILES); do \
		test -f $$file || { echo "workload-routed: FAIL, $$file is missing"; exit 1; }; \
	done
	@test -n "$(WORKLOAD_KIT_MODELS)" || { echo "workload-routed: FAIL, no cell models in $(PLATFORM_DIR)"; exit 1; }
	@for model in $(WORKLOAD_KIT_MODELS); do \
		for threshold in L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$model \
				> $(ROUTED_DIR)/models/$$(basename $$model | sed "s/_RVT_/_$${threshold}VT_/"); \
		done; \
	done
	@failed=0; \
	for test in $(ROUTED_TESTS); do \
		log=$(ROUTED_DIR)/$$test.log; \
		start=$$(date +%s); \
		$(WORKLOAD_SIM) $$(for model in $(ROUTED_DIR)/models/*.v; do echo -v $$model; done) $(ROUTED_MACRO_MODELS) \
			$(ROUTED_BANK_NETLIST) $(ROUTED_TOP_NETLIST) $(ROUTED_PACKAGE) $(WORKLOAD_BENCH_FILES) \
			+test=$$test +period_ns=$(WORKLOAD_PERIOD_NS) +max_cycles=$(ROUTED_MAX_CYCLES) \
			$$(test $$test = workload_full && echo $(WORKLOAD_FULL_ARGS)) > $$log 2>&1; \
		status=$$?; \
		echo "workload-routed: $$test ran in $$(( $$(date +%s) - start )) s"; \
		$(call bench_verdict,$$log,workload-routed: $$test); \
		case $$test in workload*) $(call workload_figures,$$log,workload-routed: $$test,$$test);; esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "workload-routed: PASS"; else echo "workload-routed: FAIL"; exit 1; fi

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
