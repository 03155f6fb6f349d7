// ----------------------------------------------------------------------------
// lze_loader.sv
// Credited image load from a slot into one lane
// ----------------------------------------------------------------------------

module lze_loader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Start and end
  input  logic          start_valid,
  input  logic [1:0]    start_lane,
  input  logic [1:0]    start_slot,
  output logic          busy,
  output logic          done,

  // Store read port
  output logic          rd_valid,
  output logic [1:0]    rd_slot,
  output logic [9:0]    rd_row,
  input  logic          rd_grant,
  input  logic          rd_data_valid,
  input  logic [255:0]  rd_data,

  // Shared load bus and per-lane credits
  output logic [3:0]    ld_valid,
  output logic          ld_first,
  output logic          ld_last,
  output logic [255:0]  ld_data,
  input  logic [3:0]    ld_credit
);

  localparam logic [3:0] LOAD_DEPTH = 4'd12;
  localparam logic [9:0] TABLE_LAST = 10'd256;
  localparam logic [9:0] IMAGE_LAST = 10'd672;

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------
  // Each ld_credit pulse passes a spine register before it is counted.

  logic [3:0] credit_in_q;
  logic [3:0] credits_q [4];
  logic [3:0] spend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      for (int l = 0; l < 4; l++) begin
        credits_q[l] <= LOAD_DEPTH;
      end
    end else begin
      credit_in_q <= ld_credit;
      for (int l = 0; l < 4; l++) begin
        credits_q[l] <= credits_q[l] + 4'(credit_in_q[l]) - 4'(spend[l]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read sequence
  // ------------------------------------------------------------------------
  // Rows 0 to 256 (header and hash table), then the prefix rows 673 - P to
  // 672, with P = ceil(prefix_len / 32) taken from the header when its read
  // returns. The rows after 256 wait for the header.

  logic       active_q;
  logic [1:0] lane_q;
  logic [1:0] slot_q;
  logic [9:0] next_row_q;
  logic       issuing_q;
  logic       header_known_q;
  logic [9:0] prefix_first_q;
  logic       prefix_empty_q;
  logic       rd_first_q;
  logic       rd_last_q;
  logic       request_free;
  logic       issue;
  logic       row_last;
  logic [9:0] row_after;

  assign busy     = active_q;
  assign rd_slot  = slot_q;

  assign row_last  = (next_row_q == IMAGE_LAST) || ((next_row_q == TABLE_LAST) && prefix_empty_q);
  assign row_after = (next_row_q == TABLE_LAST) ? prefix_first_q : next_row_q + 10'd1;

  assign request_free = !rd_valid || rd_grant;
  assign issue        = issuing_q
                     && request_free
                     && (credits_q[lane_q] != 4'd0)
                     && (header_known_q || (next_row_q != TABLE_LAST));

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      spend[l] = issue && (lane_q == 2'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      issuing_q  <= 1'b0;
      lane_q     <= '0;
      slot_q     <= '0;
      next_row_q <= '0;
    end else if (start_valid) begin
      active_q   <= 1'b1;
      issuing_q  <= 1'b1;
      lane_q     <= start_lane;
      slot_q     <= start_slot;
      next_row_q <= '0;
    end else begin
      if (issue) begin
        next_row_q <= row_after;
        if (row_last) begin
          issuing_q <= 1'b0;
        end
      end
      if (done) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_row     <= '0;
      rd_first_q <= 1'b0;
      rd_last_q  <= 1'b0;
    end else if (issue) begin
      rd_valid   <= 1'b1;
      rd_row     <= next_row_q;
      rd_first_q <= (next_row_q == 10'd0);
      rd_last_q  <= row_last;
    end else if (rd_grant) begin
      rd_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Header
  // ------------------------------------------------------------------------
  // The fetch has already rejected a prefix length above 12,288.

  logic [8:0]  prefix_rows;
  logic [15:0] prefix_len;

  assign prefix_len  = rd_data[15:0];
  assign prefix_rows = 9'((prefix_len + 16'd31) >> 5);

  // ------------------------------------------------------------------------
  // Flags beside the store's read latency
  // ------------------------------------------------------------------------

  logic first_p1_q;
  logic last_p1_q;
  logic first_p2_q;
  logic last_p2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_p1_q <= 1'b0;
      last_p1_q  <= 1'b0;
      first_p2_q <= 1'b0;
      last_p2_q  <= 1'b0;
    end else begin
      first_p1_q <= rd_valid && rd_grant && rd_first_q;
      last_p1_q  <= rd_valid && rd_grant && rd_last_q;
      first_p2_q <= first_p1_q;
      last_p2_q  <= last_p1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_known_q <= 1'b0;
      prefix_first_q <= '0;
      prefix_empty_q <= 1'b0;
    end else if (start_valid) begin
      header_known_q <= 1'b0;
    end else if (rd_data_valid && first_p2_q) begin
      header_known_q <= 1'b1;
      prefix_first_q <= 10'd673 - {1'b0, prefix_rows};
      prefix_empty_q <= (prefix_rows == 9'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Spine register
  // ------------------------------------------------------------------------
  // The load is done when its last beat leaves this register, so the
  // record that waits for the load reaches the lane after the whole image.

  logic spine_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_first <= 1'b0;
      ld_last  <= 1'b0;
      done     <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        ld_valid[l] <= rd_data_valid && active_q && (lane_q == 2'(l));
      end
      ld_first <= first_p2_q;
      ld_last  <= last_p2_q;
      done     <= (|ld_valid) && ld_last;
    end
  end

  lze_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (rd_data_valid),
    .test_enable (test_enable),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    ld_data <= rd_data;
  end

endmodule
