--- /dev/null
+++ b/tb/amo_tb_entry_reuse.sv
@@ -0,0 +1,189 @@
+// Ordering-table entry reuse checks
+
+// Bound into every ordering table by the simulation targets of the ECO, never by sign-off's bench,
+// which may not look inside the unit. Allocation may take an entry that the sequencer frees at the
+// same edge, and every field that allocation writes must then hold allocation's value after that
+// edge, whatever the sequencer wrote to the entry.
+module amo_tb_entry_reuse
+  import amo_pkg::*;
+  import amo_bank_pkg::*;
+(
+  input logic                                    clk,
+  input logic                                    rst_n,
+  input logic [ORDER_ENTRIES-1:0]                allocate,
+  input logic [ORDER_ENTRIES-1:0]                free,
+  input logic                                    combinable_new,
+  input logic                                    waiting_new,
+  input logic [ENTRY_BITS-1:0]                   predecessor_index,
+  input logic [47:2]                             lookup_address,
+  input logic [3:0]                              lookup_op,
+  input logic [PAGE_BITS-1:0]                    lookup_page,
+  input logic [SLOT_BITS-1:0]                    lookup_slot,
+  input logic [ORDER_ENTRIES-1:0]                entry_open,
+  input logic [ORDER_ENTRIES-1:0]                entry_combined,
+  input logic [ORDER_ENTRIES-1:0]                has_uncombined,
+  input logic [ORDER_ENTRIES-1:0]                entry_waiting,
+  input logic [ORDER_ENTRIES-1:0][47:2]          entry_address,
+  input logic [ORDER_ENTRIES-1:0][3:0]           entry_op,
+  input logic [ORDER_ENTRIES-1:0][PAGE_BITS-1:0] entry_page,
+  input logic [ORDER_ENTRIES-1:0][SLOT_BITS-1:0] entry_cursor
+);
+
+  localparam int N = ORDER_ENTRIES;
+
+  int reuses;
+  int behind_predecessor;
+  int failures;
+  int changed_combined;
+  int changed_uncombined;
+  int changed_waiting;
+  int changed_waits_for;
+  int changed_cursor;
+  int changed_key;
+
+  // count a reuse and the fields whose old value differed from allocation's
+  task automatic count_reuse(int e, logic [ENTRY_BITS-1:0] waits_for_old);
+    reuses++;
+    if (waiting_new)
+      behind_predecessor++;
+    if (entry_combined[e] != combinable_new)
+      changed_combined++;
+    if (has_uncombined[e] != !combinable_new)
+      changed_uncombined++;
+    if (entry_waiting[e] != waiting_new)
+      changed_waiting++;
+    if (waiting_new && waits_for_old != predecessor_index)
+      changed_waits_for++;
+    if (entry_cursor[e] != lookup_slot)
+      changed_cursor++;
+    if (entry_address[e] != lookup_address || entry_op[e] != lookup_op || entry_page[e] != lookup_page)
+      changed_key++;
+  endtask
+
+  function automatic void report(string field, int e, string message);
+    failures++;
+    $error("entry reuse: %m entry %0d, %s: %s", e, field, message);
+  endfunction
+
+  for (genvar e = 0; e < N; e++) begin : g_entry
+    logic [ENTRY_BITS-1:0] waits_for;
+    logic                  reused;
+    logic                  combined_expected;
+    logic                  waiting_expected;
+    logic [ENTRY_BITS-1:0] waits_for_expected;
+    logic [SLOT_BITS-1:0]  cursor_expected;
+    logic [47:2]           address_expected;
+    logic [3:0]            op_expected;
+    logic [PAGE_BITS-1:0]  page_expected;
+
+    // read the predecessor field inside the entry, which no port of the table shows
+    assign waits_for = amo_order_table.g_entry[e].waits_for;
+
+    // note what allocation writes at a freeing edge
+    always @(posedge clk) begin
+      reused <= rst_n && allocate[e] && free[e];
+      if (rst_n && allocate[e] && free[e]) begin
+        count_reuse(e, waits_for);
+        combined_expected <= combinable_new;
+        waiting_expected <= waiting_new;
+        waits_for_expected <= predecessor_index;
+        cursor_expected <= lookup_slot;
+        address_expected <= lookup_address;
+        op_expected <= lookup_op;
+        page_expected <= lookup_page;
+      end
+    end
+
+    // check every field half a cycle after that edge
+    always @(negedge clk) begin
+      if (rst_n && reused) begin
+        if (!entry_open[e])
+          report("state", e, "not OPEN after the allocation");
+        if (entry_combined[e] != combined_expected)
+          report("combined", e, $sformatf("%b, allocation wrote %b", entry_combined[e], combined_expected));
+        if (has_uncombined[e] != !combined_expected)
+          report("uncombined", e, $sformatf("%b, allocation wrote %b", has_uncombined[e], !combined_expected));
+        if (entry_waiting[e] != waiting_expected)
+          report("waiting", e, $sformatf("%b, allocation wrote %b", entry_waiting[e], waiting_expected));
+        if (waiting_expected && waits_for != waits_for_expected)
+          report("waits_for", e, $sformatf("%0d, allocation wrote %0d", waits_for, waits_for_expected));
+        if (waiting_expected && waits_for == ENTRY_BITS'(e))
+          report("waits_for", e, "the entry waits for itself");
+        if (entry_cursor[e] != cursor_expected)
+          report("cursor", e, $sformatf("slot %0d, allocation wrote %0d", entry_cursor[e], cursor_expected));
+        if (entry_address[e] != address_expected || entry_op[e] != op_expected || entry_page[e] != page_expected)
+          report("key", e, $sformatf("%012x op %0d page %0d, allocation wrote %012x op %0d page %0d",
+                                     {entry_address[e], 2'b0}, entry_op[e], entry_page[e], {address_expected, 2'b0},
+                                     op_expected, page_expected));
+      end
+    end
+  end
+
+  // One line a table, which the simulation targets add up
+  final
+    $display("entry reuse: %m %0d reuses, %0d behind a predecessor, %0d failures; fields changed: combined %0d, uncombined %0d, waiting %0d, waits_for %0d, cursor %0d, key %0d",
+             reuses, behind_predecessor, failures, changed_combined, changed_uncombined, changed_waiting,
+             changed_waits_for, changed_cursor, changed_key);
+
+endmodule
+
+bind amo_order_table amo_tb_entry_reuse u_entry_reuse (.*);
+
+// Bound into every bank beside the checks above. In the window of the bench's hold-back case it
+// measures how long the return crossbar keeps the bank's return offered, from the first cycle of
+// ret_valid to the cycle that takes it, and the longest such offer that overlaps a cycle in which
+// stage L holds a new word at a full table. Other runs stall the return ports, which holds every
+// bank back for as long as they like.
+module amo_tb_return_hold
+  import amo_pkg::*;
+(
+  input logic clk,
+  input logic rst_n,
+  input logic measuring,
+  input logic ret_valid,
+  input logic ret_ready,
+  input logic table_wait
+);
+
+  int offer;
+  int longest;
+  int longest_waiting;
+  int wait_cycles;
+  bit waited;
+
+  always @(posedge clk) begin
+    if (!rst_n || !measuring) begin
+      offer = 0;
+      waited = 1'b0;
+    end else begin
+      if (table_wait)
+        wait_cycles++;
+      if (ret_valid) begin
+        offer++;
+        waited |= table_wait;
+        if (ret_ready) begin
+          if (offer > longest)
+            longest = offer;
+          if (waited && offer > longest_waiting)
+            longest_waiting = offer;
+          offer = 0;
+          waited = 1'b0;
+        end
+      end
+    end
+  end
+
+  final
+    $display("return hold: %m longest offer %0d cycles, %0d while a new word waited at a full table, %0d waiting cycles in the hold-back window",
+             longest, longest_waiting, wait_cycles);
+
+endmodule
+
+bind amo_bank amo_tb_return_hold u_return_hold (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .measuring  (salinas_amo_tb.full_hold_back && salinas_amo_tb.full_measuring),
+  .ret_valid  (ret_valid),
+  .ret_ready  (ret_ready),
+  .table_wait (u_park_pipe.l_valid && slot_valid && full && !found)
+);
--- a/tb/salinas_amo_tb.sv
+++ b/tb/salinas_amo_tb.sv
@@ -140,6 +140,7 @@
 
   amo_tb_scoreboard board;
   string test_name;
+  string then_tests;
   int unsigned seed;
   bit [63:0] random_state;
   int unsigned next_id;
@@ -194,6 +195,12 @@
   localparam int FULL_SAME_WORD_CYCLES = 4;
 
   full_word_t full_words[int];
+  string full_label;
+  bit full_hold_back;
+  int full_reject_period;
+  int full_reject_base;
+  int full_reject_step;
+  int full_slots[2];
   int full_live[$];
   int full_bank_words[8];
   int full_page_words[8];
@@ -965,7 +972,7 @@
       first_taken = board.page_first_taken[page];
     if (board.page_last_notice.exists(page))
       last_notice = board.page_last_notice[page];
-    $display("workload_full: word %012x of bank %0d, %0d atomics, %0d L2 operations, page %09x taken first at %0d, last notice at %0d",
+    $display("%s: word %012x of bank %0d, %0d atomics, %0d L2 operations, page %09x taken first at %0d, last notice at %0d", full_label,
              full_words[word].address, full_words[word].bank, full_words[word].sent,
              board.operations_on(full_words[word].address), page, first_taken, last_notice);
     if (board.order0.exists(key))
@@ -1044,6 +1051,14 @@
     int word;
     int chosen;
     int fewest;
+
+    // take a slot now and then for a malformed request, which keeps the port's reject register busy
+    full_slots[port]++;
+    if (full_reject_period > 0 && full_slots[port] % full_reject_period == 0) begin
+      void'(send(port, 8'h0C, word_address(full_page, 4 * port, 0), 64'h0, 64'h0, 0));
+      return;
+    end
+
     for (int n = 0; n < 8; n++) begin
       bank = (full_birth_bank + n) % 8;
       if (full_bank_words[bank] < full_word_limit) begin
@@ -1091,6 +1106,13 @@
             full_words_max[bank] = full_bank_words[bank];
       end
       full_retire();
+
+      // With every bank returning, both reject registers in the round robin bring a bank's return
+      // offer to the 9 cycles that the crossbar allows at most, against 7 for the banks alone. A
+      // reject every 10 to 24 slots, the period changed every 256 cycles, keeps them there and seldom
+      // holds up the atomics behind it.
+      if (full_hold_back)
+        full_reject_period = full_reject_base + full_reject_step * int'((cycle / 256) % 8);
       if (cycle - full_page_start >= full_page_cycles) begin
         full_page++;
         full_page_start = cycle;
@@ -1180,7 +1202,11 @@
   // the returns at the ports show that a replay is about to free an entry, so its first atomic
   // reaches stage L just after the free, and every other atomic joins an open word. A page's notice
   // comes a fixed delay after its first atomic, and a new page starts every few cycles.
-  task automatic test_workload_full();
+  // With refill set, a word retires one return earlier, so that a new word can reach stage L before
+  // its entry is free and wait there. With hold_back set as well, both ports also send malformed
+  // requests, whose returns compete with the banks' at the return crossbar, and the run reports only
+  // its park figure, since the rejects take port slots.
+  task automatic run_full_table(string label, bit refill, bit hold_back);
     int warm_cycles;
     int window_cycles;
     longint window_start;
@@ -1205,9 +1231,17 @@
     longint bank_returned[8];
 
     warm_cycles = 1024;
-    window_cycles = 4096;
+    window_cycles = hold_back ? 2048 : 4096;
+    full_label = label;
+    full_hold_back = hold_back;
+    full_reject_period = 0;
+    full_reject_base = 10;
+    full_reject_step = 2;
+    void'($value$plusargs("reject_base=%d", full_reject_base));
+    void'($value$plusargs("reject_step=%d", full_reject_step));
+    full_slots = '{default: 0};
     full_word_limit = ORDER_ENTRIES;
-    full_returns_left = FULL_RETURNS_INSIDE;
+    full_returns_left = refill ? FULL_RETURNS_INSIDE + 1 : FULL_RETURNS_INSIDE;
 
     // A bank takes a quarter of an atomic a cycle, so a notice 28 cycles an entry after a page's
     // first atomic gives words of about eight atomics. That is enough for the retire rule and
@@ -1221,7 +1255,7 @@
     void'($value$plusargs("returns_left=%d", full_returns_left));
     void'($value$plusargs("notice_delay=%d", full_notice_delay));
     void'($value$plusargs("page_cycles=%d", full_page_cycles));
-    $display("workload_full: ORDER_ENTRIES %0d, %0d words a bank, a word retired at %0d returns outstanding, notice %0d cycles after a page's first atomic, a new page every %0d cycles",
+    $display("%s: ORDER_ENTRIES %0d, %0d words a bank, a word retired at %0d returns outstanding, notice %0d cycles after a page's first atomic, a new page every %0d cycles", full_label,
              ORDER_ENTRIES, full_word_limit, full_returns_left, full_notice_delay, full_page_cycles);
 
     quiet_environment();
@@ -1234,7 +1268,7 @@
     full_bank_words = '{default: 0};
     full_page_words = '{default: 0};
     full_word_count = 0;
-    full_page = page_t'(36'h50000);
+    full_page = hold_back ? page_t'(36'h58000) : page_t'(36'h50000);
     full_page_start = cycle;
     full_birth_bank = 0;
     full_step = '{default: 0};
@@ -1260,7 +1294,7 @@
     full_words_max = '{default: 0};
     board.measuring = 1'b1;
     full_measuring = 1'b1;
-    $display("workload_full: window opens at cycle %0d", cycle);
+    $display("%s: window opens at cycle %0d", full_label, cycle);
     wait_cycles(window_cycles);
     window_end = cycle;
     full_measuring = 1'b0;
@@ -1278,25 +1312,26 @@
     // throughput and what stalled
     take_rate = real'(takes) / real'(window_end - window_start);
     return_rate = real'(returns) / real'(window_end - window_start);
-    $display("workload_full: window of %0d cycles, %0d taken, %0d returned", window_end - window_start, takes,
+    $display("%s: window of %0d cycles, %0d taken, %0d returned", full_label, window_end - window_start, takes,
              returns);
-    $display("workload_full: %0d new words and %0d L2 operations in the window, %0.2f atomics a word, mean park time %0.1f cycles",
+    $display("%s: %0d new words and %0d L2 operations in the window, %0.2f atomics a word, mean park time %0.1f cycles", full_label,
              full_births, operations, real'(takes) / real'(full_births > 0 ? full_births : 1),
              real'(board.park_time_sum) / real'(board.park_time_count > 0 ? board.park_time_count : 1));
-    $display("workload_full: a request port offered and not ready in %0d cycles, no atomic to offer in %0d port slots",
+    $display("%s: a request port offered and not ready in %0d cycles, no atomic to offer in %0d port slots", full_label,
              full_stalls, full_gaps);
-    report_bank_shares("workload_full", bank_taken, bank_returned, takes, returns);
+    if (!hold_back)
+      report_bank_shares(full_label, bank_taken, bank_returned, takes, returns);
 
     // The table is rebuilt once every word of the window has returned.
-    wait_idle(8000, "workload_full");
+    wait_idle(8000, full_label);
     full_table_from_ports(window_start, window_end);
     full_share_min = 1.0;
     words_max = 0;
     table_max = 0;
-    $display("workload_full: bank  words at most  entries in use mean  at most  window at %0d", ORDER_ENTRIES);
+    $display("%s: bank  words at most  entries in use mean  at most  window at %0d", full_label, ORDER_ENTRIES);
     for (int bank = 0; bank < 8; bank++) begin
       full_share = real'(full_table_full[bank]) / real'(window_end - window_start);
-      $display("workload_full: %4d %14d %20.2f %8d %9.1f%%", bank, full_words_max[bank],
+      $display("%s: %4d %14d %20.2f %8d %9.1f%%", full_label, bank, full_words_max[bank],
                real'(full_table_sum[bank]) / real'(window_end - window_start), full_table_max[bank],
                100.0 * full_share);
       if (full_share < full_share_min)
@@ -1310,26 +1345,37 @@
     // Hold the table full for most of the window, to the words it has, and to the stimulus. The share
     // was seen to fail with +live_words=4 and +notice_delay=48 at both sizes, the word count with
     // +live_words=9 at 8 entries, the rebuilt table with +returns_left=8 at both sizes, and the offer
-    // count with +notice_delay=12, which left no open word to join.
-    if (full_share_min < FULL_SHARE_MIN)
-      board.error($sformatf("workload_full: a bank had all %0d entries in use in only %0.1f%% of the window, under %0.0f%%",
+    // count with +notice_delay=12, which left no open word to join. The hold-back case, whose rejects
+    // thin out the atomics, only shows its share.
+    if (full_share_min < FULL_SHARE_MIN && !hold_back)
+      board.error($sformatf("%s: a bank had all %0d entries in use in only %0.1f%% of the window, under %0.0f%%", full_label,
                             ORDER_ENTRIES, 100.0 * full_share_min, 100.0 * FULL_SHARE_MIN));
     if (words_max > ORDER_ENTRIES)
-      board.error($sformatf("workload_full: a bank held %0d words, more than its %0d entries", words_max,
+      board.error($sformatf("%s: a bank held %0d words, more than its %0d entries", full_label, words_max,
                             ORDER_ENTRIES));
-    if (table_max > ORDER_ENTRIES)
-      board.error($sformatf("workload_full: a new word reached stage L with all %0d entries of its bank in use",
+    if (table_max > ORDER_ENTRIES && refill)
+      $display("%s: a new word reached stage L with all %0d entries of its bank in use, as the earlier start allows",
+               full_label, ORDER_ENTRIES);
+    else if (table_max > ORDER_ENTRIES)
+      board.error($sformatf("%s: a new word reached stage L with all %0d entries of its bank in use", full_label,
                             ORDER_ENTRIES));
     if (full_gaps > 0)
-      board.error($sformatf("workload_full: no atomic to offer in %0d port slots of the window", full_gaps));
+      board.error($sformatf("%s: no atomic to offer in %0d port slots of the window", full_label, full_gaps));
 
-    $display("FIGURE take_per_cycle %0.3f", take_rate);
-    $display("FIGURE return_per_cycle %0.3f", return_rate);
-    $display("FIGURE park_cycles_max %0d", park_max[4:0]);
-    for (int bank = 0; bank < 8; bank++)
-      $display("FIGURE bank%0d_take_share %0.3f", bank, real'(bank_taken[bank]) / real'(takes > 0 ? takes : 1));
-    $display("FIGURE live_words_max %0d", table_max);
-    $display("FIGURE full_window_share_min %0.3f", full_share_min);
+    // The rebuilt table counts a refill word from the first lookup that it waits at, so the bench's own
+    // count of words stands in for the table there. The hold-back case gives its park figure alone,
+    // under a name of its own, since its rejects take port slots and it can share a run with a workload.
+    if (hold_back) begin
+      $display("FIGURE hold_back_park_cycles_max %0d", park_max[4:0]);
+    end else begin
+      $display("FIGURE take_per_cycle %0.3f", take_rate);
+      $display("FIGURE return_per_cycle %0.3f", return_rate);
+      $display("FIGURE park_cycles_max %0d", park_max[4:0]);
+      for (int bank = 0; bank < 8; bank++)
+        $display("FIGURE bank%0d_take_share %0.3f", bank, real'(bank_taken[bank]) / real'(takes > 0 ? takes : 1));
+      $display("FIGURE live_words_max %0d", refill ? words_max : table_max);
+      $display("FIGURE full_window_share_min %0.3f", full_share_min);
+    end
 
     // A word with a second L2 operation took a second entry, which the count of words missed. With
     // +live_words=9 at 8 entries, 564 words failed, their joins held in the intake behind a new word
@@ -1341,12 +1387,103 @@
           full_describe(word);
         split_words++;
       end
-    $display("workload_full: %0d words, %0d of them with other than one L2 operation", full_word_count,
+    $display("%s: %0d words, %0d of them with other than one L2 operation", full_label, full_word_count,
              split_words);
     if (split_words > 0)
-      board.error($sformatf("workload_full: %0d words took more than one entry", split_words));
+      board.error($sformatf("%s: %0d words took more than one entry", full_label, split_words));
     board.close_words();
-    check_idle_registers("workload_full");
+    check_idle_registers(full_label);
+    full_hold_back = 1'b0;
+    full_reject_period = 0;
+  endtask
+
+  task automatic test_workload_full();
+    run_full_table("workload_full", 1'b0, 1'b0);
+  endtask
+
+  // New words start at seven returns left, one earlier than in workload_full
+  task automatic test_workload_refill();
+    run_full_table("workload_refill", 1'b1, 1'b0);
+  endtask
+
+  // An atomic of word X reaches stage L with every entry of bank 3 in use, while X's only entry is
+  // closed and waits for its L2 response. It takes entry 0 at the edge at which the sequencer frees
+  // it, behind X's entry as its predecessor, so entry 0 must hold waiting, the predecessor and an
+  // uncombined SWAP against the free. Entry 0 is the one entry whose old predecessor field (0) names
+  // the entry freed at that edge, which makes the free clear waiting unless allocation wins.
+  task automatic reuse_behind_predecessor();
+    localparam int BANK = 3;
+    page_t first_page;
+    page_t second_page;
+    page_t filler_page;
+    bit [47:0] first_word;
+    bit [47:0] second_word;
+    int unsigned late;
+    int unsigned ids[$];
+    longint accepted;
+    longint adds_done;
+    longint returned_before;
+    int waited;
+
+    first_page = page_t'(36'h61000);
+    second_page = first_page + 1;
+    filler_page = first_page + 2;
+    first_word = word_address(first_page, BANK, 0);
+    second_word = word_address(second_page, BANK, 0);
+    quiet_environment();
+    u_l2.timing(100, 8, 8, 1'b0);
+    u_mmu.timing(1, 1);
+    u_mmu.held[first_page] = 1'b1;
+    u_mmu.held[second_page] = 1'b1;
+    u_mmu.held[filler_page] = 1'b1;
+
+    // fill the table in order: 12 adds of the first word in entry 0, 3 of the second in entry 1,
+    // then one word of the filler page in every other entry
+    for (int n = 0; n < 12; n++)
+      void'(send(0, ADD, first_word, 64'(1 + random_below(1000)), 64'h0, 0));
+    for (int n = 0; n < 3; n++)
+      void'(send(0, ADD, second_word, 64'(1 + random_below(1000)), 64'h0, 0));
+    for (int n = 2; n < ORDER_ENTRIES; n++)
+      void'(send(1, ADD, word_address(filler_page, BANK, n), 64'(1 + random_below(1000)), 64'h0, 8));
+    wait_sent(400, "reuse behind a predecessor");
+    wait_cycles(16);
+    returned_before = board.returned_count;
+
+    // The first word replays and walks first. Once the second word's operation has left, its entry is
+    // closed, and a SWAP of that word must wait for the first word's entry.
+    accepted = u_l2.accepted_count;
+    u_mmu.held.delete(first_page);
+    wait_cycles(4);
+    u_mmu.held.delete(second_page);
+    waited = 0;
+    while (u_l2.accepted_count < accepted + 2) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 200)
+        fail_now("reuse behind a predecessor: the L2 operations of both words never left");
+    end
+    if (board.returned_count != returned_before)
+      board.error("reuse behind a predecessor: the first word returned before the SWAP was sent");
+    late = send(1, SWAP, second_word, 64'(1 + random_below(1000)), 64'h0, 0);
+    wait_for_return(late, 400, "reuse behind a predecessor");
+    ids = board.order0[key_of(second_word)];
+    adds_done = 0;
+    foreach (ids[n])
+      if (ids[n] != late && board.atomics[ids[n]].return_cycle > adds_done)
+        adds_done = board.atomics[ids[n]].return_cycle;
+    if (board.atomics[late].return_cycle <= adds_done)
+      board.error($sformatf("reuse behind a predecessor: the SWAP returned before the adds of its word: %s",
+                            board.describe(late)));
+    u_mmu.held.delete(filler_page);
+    wait_idle(2000, "reuse behind a predecessor");
+    board.close_words();
+    $display("reuse behind a predecessor: SWAP %s", board.describe(late));
+  endtask
+
+  // Entry reuse: behind a predecessor, then under the longest return hold-back at full tables
+  task automatic test_entry_reuse();
+    reuse_behind_predecessor();
+    run_full_table("entry_reuse", 1'b1, 1'b1);
   endtask
 
   // register map, one atomic, FP32 pairs and chains from the reference model
@@ -3019,6 +3156,27 @@
     check_idle_registers("random");
   endtask
 
+  task automatic run_test(string name);
+    $display("test %s from cycle %0d", name, cycle);
+    case (name)
+      "workload": test_workload();
+      "workload_full": test_workload_full();
+      "workload_refill": test_workload_refill();
+      "entry_reuse": test_entry_reuse();
+      "directed": test_directed();
+      "pipeline": test_pipeline();
+      "order": test_order();
+      "capacity": test_capacity();
+      "refault": test_refault();
+      "drain": test_drain();
+      "reset_clk": test_reset_clk();
+      "reset_reg": test_reset_reg();
+      "reset_both": test_reset_both();
+      "random": test_random();
+      default: fail_now($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     board = new();
     board.verbose = $test$plusargs("verbose");
@@ -3059,21 +3217,20 @@
     rst_n = 1'b1;
     repeat (4) @(posedge reg_clk);
 
-    case (test_name)
-      "workload": test_workload();
-      "workload_full": test_workload_full();
-      "directed": test_directed();
-      "pipeline": test_pipeline();
-      "order": test_order();
-      "capacity": test_capacity();
-      "refault": test_refault();
-      "drain": test_drain();
-      "reset_clk": test_reset_clk();
-      "reset_reg": test_reset_reg();
-      "reset_both": test_reset_both();
-      "random": test_random();
-      default: fail_now($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // Later tests of the run, one after the other from idle, so that the ECO's cases fit in the runs
+    // that sign-off allows.
+    if ($value$plusargs("then=%s", then_tests)) begin
+      int from;
+      from = 0;
+      for (int n = 0; n <= then_tests.len(); n++)
+        if (n == then_tests.len() || then_tests[n] == ",") begin
+          if (n > from)
+            run_test(then_tests.substr(from, n - 1));
+          from = n + 1;
+        end
+    end
 
     board.check_all_returned();
     board.check_words(1'b0);
