--- a/rtl/frame_sync.sv
+++ b/rtl/frame_sync.sv
@@ -474,6 +474,22 @@
     end
   end
 
+  // Superframe counter runs. A run of checked frames whose counter differs
+  // from the local one counts once. A frame whose structure fails its check
+  // leaves the run as it stands.
+  logic sfc_differs;
+  logic sfc_run;
+
+  assign sfc_differs = synced && !leave_sync && sfc_done && sfc_ok && (sfc_line != frame_sfc);
+
+  always_ff @(posedge clk) begin
+    if (rst || !synced) begin
+      sfc_run <= 1'b0;
+    end else if (sfc_done && sfc_ok) begin
+      sfc_run <= sfc_differs;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state        <= HUNT_SEARCH;
@@ -485,7 +501,7 @@
       in_sync      <= 1'b0;
     end else begin
       sync_loss    <= (state == SYNC) && leave_sync;
-      sfc_mismatch <= synced && !leave_sync && sfc_done && sfc_ok && (sfc_line != frame_sfc);
+      sfc_mismatch <= sfc_differs && !sfc_run;
 
       case (state)
         HUNT_SEARCH: begin
