# ----------------------------------------------------------------------
# rtl.patch
# STATUS write clears the bit-error count
# ----------------------------------------------------------------------

diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index ea5e7c7..f084705 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -32,6 +32,9 @@ module config_registers #(
   output logic [8:0]  lock_poly,
   output logic        lock_poly_write,
 
+  // Bit-error count clear
+  output logic        status_write,
+
   // Record shadows
   output logic [8:0]  rec_periods,
   output logic [36:0] rec_reciprocal,
@@ -96,6 +99,7 @@ module config_registers #(
   assign read_request = cfg_valid & ~cfg_write;
 
   assign lock_poly_write = write_strobe & (cfg_address == ADDRESS_LOCK_POLY);
+  assign status_write    = write_strobe & (cfg_address == ADDRESS_STATUS);
 
   // ----------------------------------------------------------------------
   // Read-write registers
diff --git a/rtl/cumbia_pre.sv b/rtl/cumbia_pre.sv
index a96897e..9fac530 100644
--- a/rtl/cumbia_pre.sv
+++ b/rtl/cumbia_pre.sv
@@ -89,6 +89,7 @@ module cumbia_pre #(
 
   logic [8:0]  lock_poly;
   logic        lock_poly_write;
+  logic        status_write;
   logic [1:0]  lock_state;
   logic [15:0] lock_errors;
   logic        ui_locked;
@@ -143,6 +144,7 @@ module cumbia_pre #(
     .record_done          (record_done),
     .lock_poly            (lock_poly),
     .lock_poly_write      (lock_poly_write),
+    .status_write         (status_write),
     .rec_periods          (rec_periods),
     .rec_reciprocal       (rec_reciprocal),
     .rec_reciprocal_valid (rec_reciprocal_valid),
@@ -170,6 +172,7 @@ module cumbia_pre #(
     .sample_bit      (sample_bit),
     .lock_poly       (lock_poly),
     .lock_poly_write (lock_poly_write),
+    .status_write    (status_write),
     .ui_locked       (ui_locked),
     .ui_position     (ui_position),
     .lock_restart    (lock_restart),
diff --git a/rtl/pattern_lock.sv b/rtl/pattern_lock.sv
index 1dc4507..e933c48 100644
--- a/rtl/pattern_lock.sv
+++ b/rtl/pattern_lock.sv
@@ -14,6 +14,7 @@ module pattern_lock (
   // Polynomial
   input  logic [8:0]  lock_poly,
   input  logic        lock_poly_write,
+  input  logic        status_write,
 
   // Stage 2, aligned with the UI registers
   output logic        ui_locked,
@@ -122,8 +123,9 @@ module pattern_lock (
     end
   end
 
+  // A STATUS write clears the count alone and leaves the lock running.
   always_ff @(posedge clk) begin
-    if (rst_unit || lock_poly_write) begin
+    if (rst_unit || lock_poly_write || status_write) begin
       lock_errors <= '0;
     end else if (sample_valid && lock_state == LOCKED && !bit_matches && lock_errors != 16'hFFFF) begin
       lock_errors <= lock_errors + 16'd1;
