--- a/rtl/lze_top_config.sv
+++ b/rtl/lze_top_config.sv
@@ -193,7 +193,6 @@
       sts_state_q <= STS_IDLE;
       sts_fresh_q <= 1'b1;
       sts_req     <= 1'b0;
-      sts_data    <= '0;
     end else begin
       case (sts_state_q)
         STS_IDLE: begin
@@ -201,7 +200,6 @@
             sts_state_q <= STS_REQUEST;
             sts_fresh_q <= 1'b0;
             sts_req     <= 1'b1;
-            sts_data    <= status;
           end
         end
         STS_REQUEST: begin
@@ -219,4 +217,14 @@
     end
   end
 
+  // The held status has no reset, because the APB side can still capture a
+  // request that a core reset has cut short. It changes only when a transfer
+  // starts, and none starts in reset or before the synchronized acknowledge,
+  // which resets to 1, has been seen low.
+  always_ff @(posedge clk) begin
+    if (rst_n && sts_start) begin
+      sts_data <= status;
+    end
+  end
+
 endmodule
