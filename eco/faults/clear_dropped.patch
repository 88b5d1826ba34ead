# ----------------------------------------------------------------------
# clear_dropped.patch
# deliberate test bug: the STATUS write no longer clears the count
# ----------------------------------------------------------------------

diff --git a/rtl/pattern_lock.sv b/rtl/pattern_lock.sv
index e933c48..5a56f8c 100644
--- a/rtl/pattern_lock.sv
+++ b/rtl/pattern_lock.sv
@@ -125,7 +125,7 @@ module pattern_lock (
 
   // A STATUS write clears the count alone and leaves the lock running.
   always_ff @(posedge clk) begin
-    if (rst_unit || lock_poly_write || status_write) begin
+    if (rst_unit || lock_poly_write) begin
       lock_errors <= '0;
     end else if (sample_valid && lock_state == LOCKED && !bit_matches && lock_errors != 16'hFFFF) begin
       lock_errors <= lock_errors + 16'd1;
