--- a/tb/koel_lze_tb.sv
+++ b/tb/koel_lze_tb.sv
@@ -1362,6 +1362,7 @@
     expect_fetches(image_tenant[0], 2);
 
     capture_meets_apb_reset();
+    status_meets_core_reset();
   endtask
 
   // The core leaves its reset with the request for the configuration pending, and the APB reset
@@ -1413,6 +1414,69 @@
       fail("the delays did not span the core's capture, so the case missed its window");
   endtask
 
+  // A second failed fetch changes STATUS from a count of 1 to 2, and its last beat is released
+  // one clk edge after a pclk edge. The core reset then takes effect 4 to 40 cycles later, from
+  // before the core raises its request to after the APB side has captured it. STATUS read in
+  // the reset must hold the whole new status or still the previous one, and the core's first
+  // transfer after the reset must bring 0. The reset lasts more than three pclk periods.
+  task automatic status_meets_core_reset();
+    logic [31:0] mask;
+    logic [31:0] previous;
+    logic [31:0] sent;
+    logic [31:0] data;
+    int          tenant;
+    int          waited;
+    int          captured;
+    int          kept;
+
+    note("case status_meets_core_reset");
+    tenant   = image_tenant[1];
+    mask     = 32'h00FF_FF01;
+    previous = {8'h0, 8'd1, tenant[7:0], 8'h1};
+    sent     = {8'h0, 8'd2, tenant[7:0], 8'h1};
+    captured = 0;
+    kept     = 0;
+    u_memory.faults.push_back('{tenant: tenant, burst: 0, beat: 0, resp: 2});
+    for (int delay = 0; delay <= 36; delay += 3) begin
+      send_and_wait(2, 12, 0);
+      wait_status(mask, previous);
+
+      u_memory.hold_fail = 1;
+      void'(send(2, 12, 0));
+      waited = 0;
+      while (!u_memory.fail_waiting && waited < 20000) begin
+        @(posedge clk);
+        waited++;
+      end
+      @(posedge pclk);
+      @(posedge clk);
+      u_memory.hold_fail = 0;
+      wait_cycles(delay);
+      core_reset_assert();
+      wait_cycles(40);
+      u_apb.read(STATUS, data);
+      core_reset_release();
+
+      if ((data & mask) == sent) begin
+        captured++;
+        trace($sformatf("delay %0d: STATUS took the whole status sent", delay));
+      end else if ((data & mask) == previous) begin
+        kept++;
+        trace($sformatf("delay %0d: STATUS kept the previous status", delay));
+      end else begin
+        fail($sformatf("delay %0d: STATUS reads %h in the core reset, neither the status sent nor the previous one",
+                       delay, data));
+      end
+      wait_status(mask, 32'h0);
+    end
+    u_memory.faults.delete();
+    note($sformatf("core reset at the status capture: %0d took the status sent, %0d kept the previous one",
+                   captured, kept));
+    if (captured == 0 || kept == 0)
+      fail("the delays did not span the APB side's capture, so the case missed its window");
+    send_and_wait(2, 12);
+  endtask
+
   // --------------------------------------------------------------------------
   // backpressure: every stream and the AXI channels stall at random
   // --------------------------------------------------------------------------
--- a/tb/lze_tb_status_check.sv
+++ b/tb/lze_tb_status_check.sv
@@ -0,0 +1,50 @@
+// ----------------------------------------------------------------------------
+// lze_tb_status_check.sv
+// Held status stable under the APB side's capture
+// ----------------------------------------------------------------------------
+
+module lze_tb_status_check (
+  input  logic        pclk,
+  input  logic        presetn,
+  input  logic        sts_req_sync,
+  input  logic        sts_ack,
+  input  logic [16:0] sts_data
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // State before the first reset is arbitrary, so the check starts once a
+  // reset has been applied
+  logic armed = 1'b0;
+
+  always_ff @(posedge pclk) begin
+    if (!presetn) begin
+      armed <= 1'b1;
+    end
+  end
+
+  // The status as it stood at the last two edges, which covers the edge at
+  // which the request entered the synchronizer
+  logic [16:0] data_last;
+  logic [16:0] data_before;
+
+  always_ff @(posedge pclk) begin
+    data_last   <= sts_data;
+    data_before <= data_last;
+  end
+
+  // Zero-delay simulation takes every bit at the same edge, so a change under
+  // the capture stands in for the mixture that silicon could take
+  a_status_stable: assert property (@(posedge pclk) disable iff (!presetn || !armed)
+    (sts_req_sync && !sts_ack) |-> ((sts_data == data_last) && (sts_data == data_before)));
+
+endmodule
+
+bind lze_apb_regs lze_tb_status_check u_status_check (
+  .pclk         (pclk),
+  .presetn      (presetn),
+  .sts_req_sync (sts_req_sync),
+  .sts_ack      (sts_ack),
+  .sts_data     (sts_data)
+);
