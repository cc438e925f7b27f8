# ============================================================
# rtl.patch
# Stepping B refill turn in the bank arbiter
# ============================================================

--- a/rtl/tce_bank_arb.sv
+++ b/rtl/tce_bank_arb.sv
@@ -71,14 +71,17 @@
   logic [7:0]       grant_row;
   logic             probe_clk;
   logic             stream_clk;
+  logic             refill_turn;
 
   // Lane order within each class
   assign probe_pick  = round_robin(probe_request, probe_mask);
   assign stream_pick = round_robin(stream_request, stream_mask);
 
-  // Class order
-  assign probe_win   = |probe_request;
-  assign refill_win  = refill_valid & ~probe_win;
+  // Class order. A refill that waited through a probe grant takes the next
+  // cycle. It is still waiting then, because only its own grant ends it, so
+  // the turn alone gives it the cycle.
+  assign probe_win   = |probe_request & ~refill_turn;
+  assign refill_win  = (refill_valid | refill_turn) & ~probe_win;
   assign stream_turn = |stream_request & ~probe_win & ~refill_win;
 
   // Proposals to the lanes
@@ -100,6 +103,15 @@
     end
   end
 
+  // A probe was granted while a refill waited
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refill_turn <= 1'b0;
+    end else begin
+      refill_turn <= probe_win & refill_valid;
+    end
+  end
+
   // ----------------------------------------------------------
   // Round-robin masks
   // ----------------------------------------------------------
