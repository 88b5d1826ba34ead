# ----------------------------------------------------------------------
# clear_restarts_lock.patch
# deliberate test bug: the STATUS write also restarts the lock
# ----------------------------------------------------------------------

diff --git a/rtl/pattern_lock.sv b/rtl/pattern_lock.sv
index e933c48..b200a81 100644
--- a/rtl/pattern_lock.sv
+++ b/rtl/pattern_lock.sv
@@ -67,7 +67,7 @@ module pattern_lock (
   // ----------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
-    if (rst_unit || lock_poly_write) begin
+    if (rst_unit || lock_poly_write || status_write) begin
       lock_state  <= SEEDING;
       lfsr_state  <= '0;
       filled_bits <= '0;
