// ----------------------------------------------------------------------------
// lze_tb_status_check.sv
// Held status stable under the APB side's capture
// ----------------------------------------------------------------------------

module lze_tb_status_check (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        sts_req_sync,
  input  logic        sts_ack,
  input  logic [16:0] sts_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // State before the first reset is arbitrary, so the check starts once a
  // reset has been applied
  logic armed = 1'b0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      armed <= 1'b1;
    end
  end

  // The status as it stood at the last two edges, which covers the edge at
  // which the request entered the synchronizer
  logic [16:0] data_last;
  logic [16:0] data_before;

  always_ff @(posedge pclk) begin
    data_last   <= sts_data;
    data_before <= data_last;
  end

  // Zero-delay simulation takes every bit at the same edge, so a change under
  // the capture stands in for the mixture that silicon could take
  a_status_stable: assert property (@(posedge pclk) disable iff (!presetn || !armed)
    (sts_req_sync && !sts_ack) |-> ((sts_data == data_last) && (sts_data == data_before)));

endmodule

bind lze_apb_regs lze_tb_status_check u_status_check (
  .pclk         (pclk),
  .presetn      (presetn),
  .sts_req_sync (sts_req_sync),
  .sts_ack      (sts_ack),
  .sts_data     (sts_data)
);
