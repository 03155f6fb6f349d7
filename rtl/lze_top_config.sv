// ----------------------------------------------------------------------------
// lze_top_config.sv
// Core side of the configuration and status handshakes
// ----------------------------------------------------------------------------

module lze_top_config (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration from the APB domain
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         cfg_want,
  input  logic         cfg_enable,
  input  logic [24:0]  cfg_base,
  input  logic         cfg_inval,
  input  logic [7:0]   cfg_inval_tenant,
  input  logic         cfg_err_clear,

  // Captured configuration
  output logic         captured,
  output logic         enable,
  output logic [24:0]  base,
  output logic         inval_valid,
  output logic [7:0]   inval_tenant,

  // Fetch errors
  input  logic         error_valid,
  input  logic [7:0]   error_tenant,

  // Status to the APB domain
  output logic         sts_req,
  input  logic         sts_ack,
  output logic [16:0]  sts_data
);

  // ------------------------------------------------------------------------
  // Configuration capture
  // ------------------------------------------------------------------------
  // After its own reset the core asks for the configuration through
  // cfg_want and reports nothing captured until it arrives.

  logic cfg_req_sync;
  logic capture;
  logic err_clear;

  lze_sync u_cfg_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  assign capture = cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_want <= 1'b1;
      captured <= 1'b0;
    end else if (capture) begin
      cfg_want <= 1'b0;
      captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      base         <= '0;
      inval_tenant <= '0;
    end else if (capture) begin
      enable       <= cfg_enable;
      base         <= cfg_base;
      inval_tenant <= cfg_inval_tenant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_valid <= 1'b0;
      err_clear   <= 1'b0;
    end else begin
      inval_valid <= capture && cfg_inval;
      err_clear   <= capture && cfg_err_clear;
    end
  end

  // ------------------------------------------------------------------------
  // Protocol checks
  // ------------------------------------------------------------------------

  // State before the first reset is arbitrary, so the check below starts
  // once a reset has been applied
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The held data as they stood at the last two edges, which covers the
  // edge at which the request entered the synchronizer
  logic [35:0] held_data;
  logic [35:0] held_data_last;
  logic [35:0] held_data_before;

  assign held_data = {cfg_enable, cfg_base, cfg_inval, cfg_inval_tenant, cfg_err_clear};

  always_ff @(posedge clk) begin
    held_data_last   <= held_data;
    held_data_before <= held_data_last;
  end

  // The APB side must not change the held data under a capture, also not
  // in an APB reset, or the core could take a mixture of two settings
  a_held_data_stable: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    capture |-> ((held_data == held_data_last) && (held_data == held_data_before)));

  // ------------------------------------------------------------------------
  // Error status
  // ------------------------------------------------------------------------
  // An error in the cycle of a clear is counted after the clear.

  logic       err_flag_q;
  logic [7:0] err_tenant_q;
  logic [7:0] err_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flag_q   <= 1'b0;
      err_tenant_q <= '0;
      err_count_q  <= '0;
    end else if (error_valid) begin
      err_flag_q   <= 1'b1;
      err_tenant_q <= error_tenant;
      if (err_clear) begin
        err_count_q <= 8'd1;
      end else if (err_count_q != 8'hff) begin
        err_count_q <= err_count_q + 8'd1;
      end
    end else if (err_clear) begin
      err_flag_q  <= 1'b0;
      err_count_q <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Status handshake
  // ------------------------------------------------------------------------
  // Four-phase, with sts_data held from the request until the acknowledge
  // falls. The first status after a reset is always sent.

  typedef enum logic [1:0] {
    STS_IDLE,
    STS_REQUEST,
    STS_RELEASE
  } sts_state_t;

  sts_state_t  sts_state_q;
  logic        sts_fresh_q;
  logic        sts_ack_sync;
  logic [16:0] status;
  logic        sts_start;

  // The acknowledge crosses inverted, so its synchronized copy resets to 1
  // and a core reset alone never starts a transfer under an old
  // acknowledge.
  logic sts_ack_low;

  lze_sync u_sts_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (!sts_ack),
    .sync_out (sts_ack_low)
  );

  assign sts_ack_sync = !sts_ack_low;

  assign status    = {err_count_q, err_tenant_q, err_flag_q};
  assign sts_start = (sts_state_q == STS_IDLE) && !sts_ack_sync && (sts_fresh_q || (status != sts_data));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_state_q <= STS_IDLE;
      sts_fresh_q <= 1'b1;
      sts_req     <= 1'b0;
    end else begin
      case (sts_state_q)
        STS_IDLE: begin
          if (sts_start) begin
            sts_state_q <= STS_REQUEST;
            sts_fresh_q <= 1'b0;
            sts_req     <= 1'b1;
          end
        end
        STS_REQUEST: begin
          if (sts_ack_sync) begin
            sts_state_q <= STS_RELEASE;
            sts_req     <= 1'b0;
          end
        end
        default: begin
          if (!sts_ack_sync) begin
            sts_state_q <= STS_IDLE;
          end
        end
      endcase
    end
  end

  // The held status has no reset, because the APB side can still capture a
  // request that a core reset has cut short. It changes only when a transfer
  // starts, and none starts in reset or before the synchronized acknowledge,
  // which resets to 1, has been seen low.
  always_ff @(posedge clk) begin
    if (rst_n && sts_start) begin
      sts_data <= status;
    end
  end

endmodule
