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

# Park misses listed in signoff/pending: a row park-TEST-ENTRIES FIGURE, then its reason. A run of TEST at
# ENTRIES whose park figure is over WORKLOAD_PARK_MAX is a listed miss when the figure is at most the
# listed FIGURE, and fails when it is over it. A listed row whose run meets the bound fails too, so
# that a row is taken out once the miss is gone. The awk programs below read these pairs from
# PENDING_FILE. Both ways were seen to fail with make park-contention (below): with every listed
# figure one cycle lower, and with a bound that the runs meet (rows that must go).
PENDING_FILE ?= signoff/pending
PARK_LISTED := $(shell awk '$$1 ~ /^park-[a-z_]+-[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ { printf " %s=%s", $$1, $$2 }' $(PENDING_FILE) 2>/dev/null)
park_listed_awk = \
	function listed_figure(key,   n, i, pair, parts) { \
		n = split(listed, pair, " "); \
		for (i = 1; i <= n; i++) { split(pair[i], parts, "="); if (parts[1] == key) return parts[2] + 0 } \
		return -1; \
	} \
	function judge_park(label, what, key, park,   allowed) { \
		allowed = listed_figure(key); \
		if (park <= park_max) { \
			if (allowed >= 0) { printf "%s: FAIL, %s meets %s cycles, so %s row %s must go\n", label, what, park_max, pending, key; return 1 } \
			return 0; \
		} \
		if (allowed >= 0 && park <= allowed) { \
			printf "%s: MISS, %s %d cycles over %s, listed in %s as %s at %d\n", label, what, park, park_max, pending, key, allowed; \
			return 0; \
		} \
		printf "%s: FAIL, %s %d cycles over %s cycles%s\n", label, what, park, park_max, \
			(allowed >= 0 ? sprintf(" and over the %d listed in %s as %s", allowed, pending, key) : ""); \
		return 1; \
	}

# Hold the figures and window counts of workload run TEST in LOG to the bounds, at ENTRIES entries
# (default the built 14): $(call workload_figures,LOG,LABEL,TEST[,ENTRIES])
workload_figures = awk -v label="$(2)" -v test="$(3)" -v take_min=$(WORKLOAD_TAKE_MIN) -v return_min=$(WORKLOAD_RETURN_MIN) \
	-v park_max=$(WORKLOAD_PARK_MAX) -v entries=$(or $(4),14) -v listed="$(PARK_LISTED)" -v pending=$(PENDING_FILE) ' \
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
		if (judge_park(label, "park", "park-" test "-" entries, park)) bad = 1; \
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

# Parks under contention, on copies of the RTL at each size of CONTENTION_CASES (TEST:ENTRIES), each
# case at every seed of CONTENTION_SEEDS. workload_refill starts a new word at seven returns left, one
# return earlier than workload_full, so that new words reach stage L before their entries are free.
# hold_back does the same while malformed requests keep both reject registers competing at the return
# crossbar, with tb/amo_tb_return_hold.sv bound into every bank. Each run needs a clean BENCH PASS and
# its park figure printed once, workload_refill its take and return rates as well, and hold_back a
# return hold line from all eight banks. A case's park figure is the most over its seeds, judged with
# judge_park above, and at least one hold_back run must have held a bank's return back for
# CONTENTION_HOLD_BACK_CYCLES while a new word waited at a full table, which is the longest offer that
# the return crossbar allows with both reject registers competing.
#
# The target was seen to fail with every listed figure one cycle lower, with a bound that the runs
# meet, and with a hold-back bar of 10 cycles:
#   awk '$1 ~ /^park-/ { $2 = $2 - 1 } 1' signoff/pending > build/pending_lower
#   make park-contention PENDING_FILE=build/pending_lower
#   make park-contention WORKLOAD_PARK_MAX=15
#   make park-contention CONTENTION_HOLD_BACK_CYCLES=10
CONTENTION_DIR ?= $(BUILD_DIR)/park_contention
CONTENTION_CASES ?= workload_refill:8 workload_refill:14 hold_back:14
CONTENTION_SEEDS ?= $(shell seq 1 16)
CONTENTION_HOLD_BACK_CYCLES ?= 9
CONTENTION_MEASURE := tb/amo_tb_return_hold.sv

# Judge the runs of one case in LOGS: $(call contention_verdict,LOGS,LABEL,TEST,ENTRIES)
contention_verdict = awk -v label="$(2)" -v test="$(3)" -v entries="$(4)" -v take_min=$(WORKLOAD_TAKE_MIN) \
	-v return_min=$(WORKLOAD_RETURN_MIN) -v park_max=$(WORKLOAD_PARK_MAX) -v hold=$(CONTENTION_HOLD_BACK_CYCLES) \
	-v listed="$(PARK_LISTED)" -v pending=$(PENDING_FILE) ' \
	$(park_listed_awk) \
	function close_run(   seed, figure, names, count, i, line) { \
		if (file == "") return; \
		runs++; \
		seed = file; sub(/.*_seed/, "", seed); sub(/\.log$$/, "", seed); \
		figure = (test == "hold_back") ? "hold_back_park_cycles_max" : "park_cycles_max"; \
		count = split(figure (test == "hold_back" ? "" : " take_per_cycle return_per_cycle"), names, " "); \
		for (i = 1; i <= count; i++) \
			if (seen[names[i]] != 1 || value[names[i]] !~ /^[0-9]+(\.[0-9]+)?$$/) { \
				printf "%s, seed %s: FAIL, FIGURE %s printed %d times\n", label, seed, names[i], seen[names[i]]; bad = 1; return; \
			} \
		park = value[figure] + 0; \
		if (park > most) { most = park; most_seed = seed } \
		line = sprintf("%s, seed %s: park %d cycles", label, seed, park); \
		if (test != "hold_back") { \
			line = line sprintf(", take %.3f and return %.3f a cycle", value["take_per_cycle"], value["return_per_cycle"]); \
			if (window + 0 <= 0) { printf "%s, seed %s: FAIL, no window summary\n", label, seed; bad = 1 } \
			else if (value["take_per_cycle"] < take_min || taken / window < take_min || \
			         value["return_per_cycle"] < return_min || returned / window < return_min) { \
				printf "%s, seed %s: FAIL, take or return under %s and %s a cycle\n", label, seed, take_min, return_min; bad = 1 } \
		} else { \
			line = line sprintf(", return held back %d cycles at most while a new word waited", waiting); \
			if (banks != 8) { printf "%s, seed %s: FAIL, return hold lines from %d banks, not 8\n", label, seed, banks; bad = 1 } \
			if (waiting > waiting_most) waiting_most = waiting; \
		} \
		print line; \
	} \
	FNR == 1 { close_run(); file = FILENAME; delete seen; delete value; window = 0; banks = 0; waiting = 0 } \
	$$1 == "FIGURE" { seen[$$2]++; value[$$2] = $$3 } \
	$$1 == test ":" && /: window of [0-9]+ cycles, [0-9]+ taken, [0-9]+ returned$$/ { window = $$4; taken = $$6; returned = $$8 } \
	$$1 == "return" && $$2 == "hold:" { banks++; if ($$8 + 0 > waiting) waiting = $$8 + 0 } \
	END { \
		close_run(); \
		if (runs == 0) { printf "%s: FAIL, no runs\n", label; exit 1 } \
		printf "%s: park at most %d cycles over %d seeds (seed %s)\n", label, most, runs, most_seed; \
		if (judge_park(label, "park", "park-" test "-" entries, most)) bad = 1; \
		if (test == "hold_back" && waiting_most < hold) { \
			printf "%s: FAIL, no run held a return back %d cycles while a new word waited at a full table\n", label, hold; bad = 1 } \
		exit bad; \
	}' $(1) || failed=1

.PHONY: park-contention
park-contention:
	@echo "park-contention: $(CONTENTION_CASES) at seeds $(firstword $(CONTENTION_SEEDS)) to $(lastword $(CONTENTION_SEEDS))"
	@rm -rf $(CONTENTION_DIR)
	@mkdir -p $(CONTENTION_DIR)
	@for file in $(WORKLOAD_BENCH_FILES) $(CONTENTION_MEASURE) $(addprefix rtl/,$(ENTRIES_FILES)); do \
		test -f $$file || { echo "park-contention: FAIL, $$file is missing"; exit 1; }; \
	done
	@test -n "$(WORKLOAD_KIT_MODELS)" || { echo "park-contention: FAIL, no cell models in $(PLATFORM_DIR)"; exit 1; }
	@test -n "$(CONTENTION_SEEDS)" || { echo "park-contention: FAIL, no seeds"; exit 1; }
	@package=$$(cd rtl && grep -l "^ *localparam int ORDER_ENTRIES = [0-9]*;" *.sv); \
	test $$(echo $$package | wc -w) -eq 1 || { echo "park-contention: FAIL, ORDER_ENTRIES set in '$$package'"; exit 1; }; \
	failed=0; \
	for case in $(CONTENTION_CASES); do \
		test=$${case%%:*}; entries=$${case##*:}; \
		copy=$(CONTENTION_DIR)/entries_$$entries; \
		if [ ! -d $$copy/rtl ]; then \
			mkdir -p $$copy; \
			cp -r rtl $$copy/rtl; \
			sed -i -E "s/^( *localparam int ORDER_ENTRIES = )[0-9]+;/\1$$entries;/" $$copy/rtl/$$package; \
		fi; \
		if ! grep -q "^ *localparam int ORDER_ENTRIES = $$entries;" $$copy/rtl/$$package; then \
			echo "park-contention: FAIL, $$copy/rtl/$$package does not set ORDER_ENTRIES to $$entries"; failed=1; continue; \
		fi; \
		label="park-contention: $$test at $$entries entries"; \
		start=$$(date +%s); \
		for seed in $(CONTENTION_SEEDS); do \
			log=$$copy/$${test}_seed$$seed.log; \
			$(WORKLOAD_SIM) $(addprefix $$copy/rtl/,$(ENTRIES_FILES)) $(WORKLOAD_BENCH_FILES) $(CONTENTION_MEASURE) \
				+test=$$test +seed=$$seed +period_ns=$(WORKLOAD_PERIOD_NS) < /dev/null > $$log 2>&1; \
			status=$$?; \
			if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
				grep -iE "error|fatal" $$log | head -6; \
				echo "$$label, seed $$seed: FAIL, exit $$status without a clean BENCH PASS, log in $$log"; failed=1; \
			fi; \
		done; \
		echo "$$label: $(words $(CONTENTION_SEEDS)) runs in $$(( $$(date +%s) - start )) s"; \
		$(call contention_verdict,$$(ls $$copy/$${test}_seed*.log | sort -V),$$label,$$test,$$entries); \
	done; \
	if [ $$failed -eq 0 ]; then echo "park-contention: PASS"; else echo "park-contention: FAIL"; exit 1; fi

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
