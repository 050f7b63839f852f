--- a/rtl/amo_order_table.sv
+++ b/rtl/amo_order_table.sv
@@ -69,6 +69,7 @@
   localparam int N = ORDER_ENTRIES;
 
   logic [N-1:0] entry_free;
+  logic [N-1:0] entry_takeable;
   logic [N-1:0] key_equal;
   logic [N-1:0] closed_match;
   logic [N-1:0] can_combine;
@@ -97,8 +98,13 @@
   assign found = |open_match;
   assign combinable_new = is_combinable(lookup_op);
   assign combine = |can_combine;
-  assign free_pick = lowest_entry(entry_free);
-  assign full = !(|entry_free);
+
+  // Take an entry that the sequencer frees at this edge as well. Its state,
+  // flags, waits_for, cursor and key registers all give allocation priority
+  // over the sequencer's writes, and free is decoded from registers only.
+  assign entry_takeable = entry_free | free;
+  assign free_pick = lowest_entry(entry_takeable);
+  assign full = !(|entry_takeable);
   assign target = found ? open_match : free_pick;
 
   // An entry behind a predecessor stays open until the predecessor is freed,
