# ============================================================
# rtl.patch
# Stepping B refill turn in the bank arbiter
# ============================================================

--- a/rtl/tce_bank_arb.sv
+++ b/rtl/tce_bank_arb.sv
@@ -71,13 +71,14 @@
   logic [7:0]       grant_row;
   logic             probe_clk;
   logic             stream_clk;
+  logic             probe_last;
 
   // Lane order within each class
   assign probe_pick  = round_robin(probe_request, probe_mask);
   assign stream_pick = round_robin(stream_request, stream_mask);
 
-  // Class order
-  assign probe_win   = |probe_request;
+  // Class order, with a waiting refill taking the cycle after a probe grant
+  assign probe_win   = |probe_request & ~(probe_last & refill_valid);
   assign refill_win  = refill_valid & ~probe_win;
   assign stream_turn = |stream_request & ~probe_win & ~refill_win;
 
@@ -100,6 +101,15 @@
     end
   end
 
+  // Last grant went to a probe
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      probe_last <= 1'b0;
+    end else if (probe_win | refill_win | stream_win) begin
+      probe_last <= probe_win;
+    end
+  end
+
   // ----------------------------------------------------------
   // Round-robin masks
   // ----------------------------------------------------------
