--- a/rtl/top/branch_seq.sv
+++ b/rtl/top/branch_seq.sv
@@ -118,11 +118,11 @@
             wait_count <= wait_count + 2'd1;
           end
           if (idle_seen && wait_count == 2'd3) begin
-            soft_active <= 1'b0;
             if (run) begin
               restart <= 1'b1;
               state <= RESTART;
             end else begin
+              soft_active <= 1'b0;
               gate_enable <= 1'b0;
               state <= HALT;
             end
@@ -145,7 +145,9 @@
           forward <= 1'b1;
           state <= RESUME;
         end
+        // the soft reset ends here, so a request during its restart is dropped too
         RESUME: begin
+          soft_active <= 1'b0;
           rx_start_enable <= 1'b1;
           rx_stop_enable <= 1'b0;
           rx_bypass <= 1'b0;
