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
--- a/rtl/lze_lane.sv
+++ b/rtl/lze_lane.sv
@@ -205,11 +205,23 @@
   // --------------------------------------------------------------------------
 
   // State before the first reset is arbitrary, so the check below starts
-  // once a reset has been applied
-  logic checks_armed = 1'b0;
+  // once a reset has been applied. From an arbitrary start, the top's
+  // two-stage reset synchronizer and the reset register above hold values
+  // of their own for the first three edges, so reset_n can be low for one
+  // or two cycles before the core reset reaches the lane, while the loader
+  // that drives ld_valid has not been reset. The check therefore starts
+  // only once reset_n has been low for three cycles in a row, which every
+  // core reset of the specified length gives.
+  logic       checks_armed = 1'b0;
+  logic [1:0] reset_cycles = 2'd0;
 
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (reset_n) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end
+    if (!reset_n && reset_cycles == 2'd2) begin
       checks_armed <= 1'b1;
     end
   end
