diff -ruN orig/rtl/reg_ring.sv new/rtl/reg_ring.sv
--- orig/rtl/reg_ring.sv
+++ new/rtl/reg_ring.sv
@@ -28,8 +28,8 @@
   output logic [5:0]  thr_uncorr
 );
 
-  // Thresholds {uncorr_limit 8, miss_limit 2, enter_count 2, erase_threshold 0}
-  localparam logic [15:0] THRESHOLD_DEFAULTS = {6'd8, 4'd2, 4'd2, 2'd0};
+  // Thresholds {uncorr_limit 8, miss_limit 2, enter_count 2, erase_threshold 1}
+  localparam logic [15:0] THRESHOLD_DEFAULTS = {6'd8, 4'd2, 4'd2, 2'd1};
 
   // Crossing words and toggles
   logic [15:0] held_thresholds;
@@ -123,8 +123,10 @@
   assign thr_uncorr = active_thresholds[15:10];
 
   // Counters
-  // The byte count adds in its low byte and carries into the high part one
-  // cycle later, to keep the 24-bit add off the core clock's critical paths.
+  // sync_losses and sfc_mismatches stop at 255, and the codeword,
+  // uncorrectable and byte counts wrap. The byte count adds in its low byte
+  // and carries into the high part one cycle later, to keep the 24-bit add
+  // off the core clock's critical paths.
   logic [23:0] codewords;
   logic [15:0] uncorrectable;
   logic [7:0]  corrected_low;
@@ -151,10 +153,10 @@
       end
       {corrected_carry, corrected_low} <= 9'(corrected_low) + 9'(cw_fixed_count);
       corrected_high <= corrected_high + 16'(corrected_carry);
-      if (sync_loss) begin
+      if (sync_loss && sync_losses != 8'd255) begin
         sync_losses <= sync_losses + 8'd1;
       end
-      if (sfc_mismatch) begin
+      if (sfc_mismatch && sfc_mismatches != 8'd255) begin
         sfc_mismatches <= sfc_mismatches + 8'd1;
       end
     end
