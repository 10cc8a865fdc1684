diff -ruN orig/tests/reset/reset_x_tb.sv new/tests/reset/reset_x_tb.sv
--- orig/tests/reset/reset_x_tb.sv
+++ new/tests/reset/reset_x_tb.sv
@@ -143,14 +143,14 @@
     end
   end
 
-  // Ring output: bit 0 of the segment, erase_threshold[0], whose default is 0
+  // Ring output: bit 0 of the segment, erase_threshold[0], whose default is 1
   initial begin
     wait (ring_out_of_reset);
     forever begin
       @(negedge clk_ring);
       ring_samples++;
-      if (ring_out !== 1'b0) begin
-        fail($sformatf("ring_out is %b after the ring reset, expected the default 0", ring_out));
+      if (ring_out !== 1'b1) begin
+        fail($sformatf("ring_out is %b after the ring reset, expected the default 1", ring_out));
       end
     end
   end
