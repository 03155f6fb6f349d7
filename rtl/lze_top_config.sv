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
      sts_data    <= '0;
    end else begin
      case (sts_state_q)
        STS_IDLE: begin
          if (sts_start) begin
            sts_state_q <= STS_REQUEST;
            sts_fresh_q <= 1'b0;
            sts_req     <= 1'b1;
            sts_data    <= status;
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

endmodule
