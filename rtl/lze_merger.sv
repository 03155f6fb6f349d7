// ----------------------------------------------------------------------------
// lze_merger.sv
// Entropy table and token beats onto the egress
// ----------------------------------------------------------------------------

module lze_merger (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Record start and end
  input  logic          start_valid,
  input  logic [1:0]    start_lane,
  input  logic [1:0]    start_slot,
  input  logic [15:0]   start_user,
  output logic [3:0]    done,

  // Lane token ports
  input  logic [3:0]    tok_valid,
  output logic [3:0]    tok_ready,
  input  logic [255:0]  tok_data,
  input  logic [3:0]    tok_two,
  input  logic [3:0]    tok_last,

  // Store read port
  output logic          rd_valid,
  output logic [1:0]    rd_slot,
  output logic [7:0]    rd_addr,
  input  logic          rd_grant,
  input  logic          rd_data_valid,
  input  logic [255:0]  rd_data,

  // Egress
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [15:0]   m_axis_tuser
);

  // ------------------------------------------------------------------------
  // Records in flight
  // ------------------------------------------------------------------------

  logic [3:0]  active_q;
  logic [3:0]  table_phase_q;
  logic [1:0]  slot_q [4];
  logic [15:0] user_q [4];
  logic [3:0]  table_end;

  logic [3:0] active_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (start_valid && (start_lane == 2'(l))) begin
        active_next[l] = 1'b1;
      end else if (done[l]) begin
        active_next[l] = 1'b0;
      end else begin
        active_next[l] = active_q[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= '0;
      table_phase_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (start_valid && (start_lane == 2'(l))) begin
          active_q[l]      <= 1'b1;
          table_phase_q[l] <= 1'b1;
        end else begin
          if (done[l]) begin
            active_q[l] <= 1'b0;
          end
          if (table_end[l]) begin
            table_phase_q[l] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        slot_q[l] <= '0;
        user_q[l] <= '0;
      end
    end else if (start_valid) begin
      slot_q[start_lane] <= start_slot;
      user_q[start_lane] <= start_user;
    end
  end

  // ------------------------------------------------------------------------
  // Table queue
  // ------------------------------------------------------------------------
  // Tables are sent one record at a time, in the order the records started.
  // The others wait in this queue with no beat ready.

  logic [1:0] queue_q [4];
  logic [2:0] queue_count_q;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      for (int k = 0; k < 4; k++) begin
        queue_q[k] <= '0;
      end
    end else begin
      if (queue_pop) begin
        for (int k = 0; k < 3; k++) begin
          queue_q[k] <= queue_q[k + 1];
        end
      end
      if (start_valid) begin
        queue_q[2'(queue_pop ? queue_count_q - 3'd1 : queue_count_q)] <= start_lane;
      end
      queue_count_q <= queue_count_q + 3'(start_valid) - 3'(queue_pop);
    end
  end

  // ------------------------------------------------------------------------
  // Table engine
  // ------------------------------------------------------------------------
  // The entropy table is slot rows 257 to 288, addresses 1 to 32 of the
  // slot's second SRAM. A row is read only when the two-row buffer has room
  // for it, counting the reads still in flight.

  logic         table_busy_q;
  logic [1:0]   table_lane_q;
  logic [1:0]   table_slot_q;
  logic [5:0]   table_issued_q;
  logic [5:0]   table_beats_q;
  logic [1:0]   table_inflight_q;
  logic [1:0]   table_rows_q;
  logic         table_half_q;
  logic         table_wr_ptr_q;
  logic         table_rd_ptr_q;
  logic [255:0] table_row_q [2];
  logic         table_take;
  logic         table_busy_next;
  logic [1:0]   table_lane_next;
  logic [1:0]   table_rows_next;
  logic [127:0] table_beat;

  assign queue_pop = !table_busy_q && (queue_count_q != 3'd0);

  assign rd_valid = table_busy_q && !table_issued_q[5] && (({1'b0, table_inflight_q} + {1'b0, table_rows_q}) < 3'd2);
  assign rd_slot  = table_slot_q;
  assign rd_addr  = {2'd0, table_issued_q} + 8'd1;

  assign table_beat  = table_half_q ? table_row_q[table_rd_ptr_q][255:128] : table_row_q[table_rd_ptr_q][127:0];

  // A beat of the table, per lane, as the next cycle will find it
  logic [3:0] table_avail_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      table_avail_next[l] = table_busy_next && (table_lane_next == 2'(l)) && (table_rows_next != 2'd0);
    end
  end

  always_comb begin
    table_busy_next = table_busy_q;
    table_lane_next = table_lane_q;
    if (queue_pop) begin
      table_busy_next = 1'b1;
      table_lane_next = queue_q[0];
    end else if (table_take && (table_beats_q == 6'd63)) begin
      table_busy_next = 1'b0;
    end
    table_rows_next = table_rows_q + 2'(rd_data_valid) - 2'(table_take && table_half_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy_q     <= 1'b0;
      table_lane_q     <= '0;
      table_slot_q     <= '0;
      table_issued_q   <= '0;
      table_beats_q    <= '0;
      table_inflight_q <= '0;
      table_rows_q     <= '0;
      table_half_q     <= 1'b0;
      table_wr_ptr_q   <= 1'b0;
      table_rd_ptr_q   <= 1'b0;
    end else begin
      table_busy_q <= table_busy_next;
      table_lane_q <= table_lane_next;
      table_rows_q <= table_rows_next;


      if (queue_pop) begin
        table_slot_q   <= slot_q[queue_q[0]];
        table_issued_q <= '0;
        table_beats_q  <= '0;
      end

      if (rd_valid && rd_grant) begin
        table_issued_q <= table_issued_q + 6'd1;
      end

      table_inflight_q <= table_inflight_q + 2'(rd_valid && rd_grant) - 2'(rd_data_valid);

      if (rd_data_valid) begin
        table_wr_ptr_q <= !table_wr_ptr_q;
      end

      if (table_take) begin
        table_beats_q <= table_beats_q + 6'd1;
        table_half_q  <= !table_half_q;
        if (table_half_q) begin
          table_rd_ptr_q <= !table_rd_ptr_q;
        end
      end
    end
  end

  logic [1:0] table_row_clk;

  for (genvar r = 0; r < 2; r++) begin : g_table_row
    lze_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_data_valid && (table_wr_ptr_q == 1'(r))),
      .test_enable (test_enable),
      .gated_clk   (table_row_clk[r])
    );

    logic [255:0] row_q;

    always_ff @(posedge table_row_clk[r]) begin
      row_q <= rd_data;
    end

    assign table_row_q[r] = row_q;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      table_end[l] = table_take && (table_beats_q == 6'd63) && (table_lane_q == 2'(l));
    end
  end

  // ------------------------------------------------------------------------
  // Token packers
  // ------------------------------------------------------------------------
  // Each lane packs up to two tokens a transfer into four-token beats. The
  // fifth slot takes the second token when three are already waiting.

  logic [31:0]  pack_q [4][5];
  logic [2:0]   pack_count_q [4];
  logic [5:0]   pack_at_q [4];
  logic [5:0]   pack_at_copy_q [4];
  logic [3:0]   pack_last_q;
  logic [3:0]   pack_ready_next;
  logic [3:0]   pack_take;
  logic [3:0]   pack_accept;
  logic [3:0]   pack_clk;
  logic [127:0] pack_beat [4];
  logic [15:0]  pack_keep [4];
  logic [3:0]   pack_beat_last;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pack_accept[l]    = tok_valid[l] && tok_ready[l];
      pack_beat[l]      = {pack_q[l][3], pack_q[l][2], pack_q[l][1], pack_q[l][0]};
      pack_keep[l]      = {{4{pack_count_q[l] > 3'd3}}, {4{pack_count_q[l] > 3'd2}}, {4{pack_count_q[l] > 3'd1}}, 4'hf};
      pack_beat_last[l] = pack_last_q[l] && (pack_count_q[l] <= 3'd4);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_pack
    logic [31:0] token_first;
    logic [31:0] token_second;

    assign token_first  = tok_data[64*l +: 32];
    assign token_second = tok_data[64*l+32 +: 32];

    lze_clock_gate u_gate (
      .clk         (clk),
      .enable      (pack_accept[l] || pack_take[l]),
      .test_enable (test_enable),
      .gated_clk   (pack_clk[l])
    );

    logic [31:0] slots_q [5];

    // The slot selects use the count alone, kept one-hot in pack_at_q and,
    // for the second token and the shift, in a copy that halves the fan-out,
    // and never the egress grant, which reaches only the clock gate. A full
    // count of five can only be taken, so slot 0 then takes slot 4. In other
    // taken cycles the slots load values that the cleared count leaves
    // unused.
    always_ff @(posedge pack_clk[l]) begin
      if (pack_at_copy_q[l][5]) begin
        slots_q[0] <= slots_q[4];
      end else begin
        for (int k = 0; k < 5; k++) begin
          if (pack_at_q[l][k]) begin
            slots_q[k] <= token_first;
          end else if ((k > 0) && tok_two[l] && pack_at_copy_q[l][(k + 5) % 6]) begin
            slots_q[k] <= token_second;
          end
        end
      end
    end

    for (genvar k = 0; k < 5; k++) begin : g_slot
      assign pack_q[l][k] = slots_q[k];
    end

    logic [2:0] count_next;
    logic       last_next;

    assign pack_ready_next[l] = (count_next >= 3'd4) || (last_next && (count_next != 3'd0));

    always_comb begin
      count_next = pack_count_q[l];
      last_next  = pack_last_q[l];
      if (pack_take[l]) begin
        count_next = (pack_count_q[l] == 3'd5) ? 3'd1 : 3'd0;
        if (pack_beat_last[l]) begin
          last_next = 1'b0;
        end
      end else if (pack_accept[l]) begin
        count_next = pack_count_q[l] + (tok_two[l] ? 3'd2 : 3'd1);
        last_next  = tok_last[l];
      end
    end

    // tok_ready is a flip-flop, because the lane port is registered at both
    // ends.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pack_count_q[l]   <= '0;
        pack_at_q[l]      <= 6'd1;
        pack_at_copy_q[l] <= 6'd1;
        pack_last_q[l]    <= 1'b0;
        tok_ready[l]      <= 1'b0;
      end else begin
        pack_count_q[l]   <= count_next;
        pack_at_q[l]      <= 6'd1 << count_next;
        pack_at_copy_q[l] <= 6'd1 << count_next;
        pack_last_q[l]    <= last_next;
        tok_ready[l]      <= active_next[l] && !last_next && (count_next < 3'd4);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Egress arbitration
  // ------------------------------------------------------------------------

  logic [3:0]   lane_ready;
  logic [3:0]   grant;
  logic         pick_valid;
  logic [1:0]   pick_lane;
  logic         pick_table;
  logic [127:0] pick_data;
  logic [15:0]  pick_keep;
  logic         pick_last;
  logic         push;
  logic         skid_valid_q;
  logic         skid_full_q;

  // Beat ready per lane, formed from the next state of the record, table and
  // packer, so the arbiter starts from flip-flops
  logic [3:0] table_phase_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (start_valid && (start_lane == 2'(l))) begin
        table_phase_next[l] = 1'b1;
      end else if (table_end[l]) begin
        table_phase_next[l] = 1'b0;
      end else begin
        table_phase_next[l] = table_phase_q[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (table_phase_next[l]) begin
          lane_ready[l] <= active_next[l] && table_avail_next[l];
        end else begin
          lane_ready[l] <= active_next[l] && pack_ready_next[l];
        end
      end
    end
  end

  // Round robin, one-hot. mask_q marks the lanes after the last one served,
  // which take priority over the lanes at or before it.
  logic [3:0] mask_q;
  logic [3:0] masked;
  logic [3:0] request;

  assign masked  = lane_ready & mask_q;
  assign request = (|masked) ? masked : lane_ready;

  always_comb begin
    grant[0] = request[0];
    grant[1] = request[1] && !request[0];
    grant[2] = request[2] && !request[1] && !request[0];
    grant[3] = request[3] && !request[2] && !request[1] && !request[0];
  end

  assign pick_valid = |lane_ready;
  assign pick_lane  = {grant[3] | grant[2], grant[3] | grant[1]};
  assign pick_table = |(grant & table_phase_q);
  assign push       = pick_valid && !skid_full_q;
  assign table_take = push && pick_table;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pack_take[l] = push && grant[l] && !table_phase_q[l];
    end
  end

  // AND-OR selection keeps the beat multiplexer two levels deep
  always_comb begin
    pick_data = table_beat & {128{pick_table}};
    pick_keep = {16{pick_table}};
    pick_last = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l] && !table_phase_q[l]) begin
        pick_data = pick_data | pack_beat[l];
        pick_keep = pick_keep | pack_keep[l];
        pick_last = pick_last | pack_beat_last[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (push) begin
      mask_q <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0], 1'b0};
    end
  end

  // ------------------------------------------------------------------------
  // Output stage with skid register
  // ------------------------------------------------------------------------
  // The arbiter sees only the skid register's state, so m_axis_tready
  // reaches no further than the output multiplexers. skid_full_q copies
  // skid_valid_q for the arbiter, because the copy that selects the output
  // data has a fan-out of some 160.

  logic         out_valid_q;
  logic [1:0]   out_lane_q;
  logic [127:0] out_data_q;
  logic [15:0]  out_keep_q;
  logic         out_last_q;
  logic [15:0]  out_user_q;
  logic [1:0]   skid_lane_q;
  logic [127:0] skid_data_q;
  logic [15:0]  skid_keep_q;
  logic         skid_last_q;
  logic [15:0]  skid_user_q;
  logic [15:0]  pick_user;
  logic         out_free;
  logic         skid_clk;

  assign out_free  = !out_valid_q || m_axis_tready;
  assign pick_user = user_q[pick_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_full_q  <= 1'b0;
      out_lane_q   <= '0;
      skid_lane_q  <= '0;
      out_last_q   <= 1'b0;
      skid_last_q  <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q  <= 1'b1;
        out_lane_q   <= skid_lane_q;
        out_last_q   <= skid_last_q;
        skid_valid_q <= 1'b0;
        skid_full_q  <= 1'b0;
      end else begin
        out_valid_q <= push;
        out_lane_q  <= pick_lane;
        out_last_q  <= pick_last;
      end
    end else if (push) begin
      skid_valid_q <= 1'b1;
      skid_full_q  <= 1'b1;
      skid_lane_q  <= pick_lane;
      skid_last_q  <= pick_last;
    end
  end

  // m_axis_tready reaches the output data only through this clock gate's
  // enable, so its fan-out stays small.
  logic out_clk;

  lze_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid_q) begin
      out_data_q <= skid_data_q;
    end else begin
      out_data_q <= pick_data;
    end
  end

  // TKEEP and TUSER reset, which the gate allows because an empty output
  // register keeps it open.
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_keep_q <= '0;
      out_user_q <= '0;
    end else if (skid_valid_q) begin
      out_keep_q <= skid_keep_q;
      out_user_q <= skid_user_q;
    end else begin
      out_keep_q <= pick_keep;
      out_user_q <= pick_user;
    end
  end

  lze_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && !out_free),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= pick_data;
    skid_keep_q <= pick_keep;
    skid_user_q <= pick_user;
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tkeep  = out_keep_q;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tuser  = out_user_q;

  // ------------------------------------------------------------------------
  // Record end
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        done[l] <= out_valid_q && m_axis_tready && out_last_q && (out_lane_q == 2'(l));
      end
    end
  end

endmodule
