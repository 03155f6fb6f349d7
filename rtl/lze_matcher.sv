// ----------------------------------------------------------------------------
// lze_matcher.sv
// Window capture, byte alignment and match compare
// ----------------------------------------------------------------------------

module lze_matcher #(
  parameter int COMPARATORS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               advance,

  // Candidates, stage 4 register
  input  logic                               candidate_valid,
  input  logic                               candidate_last,
  input  logic [11:0]                        candidate_index,
  input  logic [COMPARATORS-1:0][4:0]        candidate_remain,
  input  logic [COMPARATORS+14:0][7:0]       candidate_bytes,
  input  logic [COMPARATORS-1:0]             candidate_target,
  input  logic [COMPARATORS-1:0][13:0]       candidate_position,
  input  logic [COMPARATORS-1:0]             window_survive,

  // Window banks
  input  logic [3:0]                         window_read,
  input  logic [3:0][127:0]                  window_data,

  // Compare results, stage 8 register
  output logic                               match_valid,
  output logic                               match_last,
  output logic [11:0]                        match_index,
  output logic [COMPARATORS-1:0][7:0]        match_literal,
  output logic [COMPARATORS-1:0]             match_target,
  output logic [COMPARATORS-1:0][4:0]        match_length,
  output logic [COMPARATORS-1:0][13:0]       match_distance,
  output logic [COMPARATORS-1:0][13:0]       match_position,

  // Compare outcomes that select needs, formed here to keep select short
  output logic [COMPARATORS-1:0]             match_present,
  output logic [COMPARATORS-1:0]             match_long,
  output logic [COMPARATORS-1:0]             match_single,
  output logic [COMPARATORS-1:0]             match_two_left,
  output logic [COMPARATORS-1:0]             match_useful,
  output logic [COMPARATORS-1:0]             match_full,
  output logic [COMPARATORS-1:0]             match_over_two,
  output logic [COMPARATORS-1:0]             match_empty,
  output logic [COMPARATORS-1:0]             match_ends
);

  localparam int GROUP_BYTES = COMPARATORS + 15;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic  stage_clk;

  logic                         s5_valid;
  logic                         s5_last;
  logic [11:0]                  s5_index;
  logic [COMPARATORS-1:0][4:0]  s5_remain;
  logic [GROUP_BYTES-1:0][7:0]  s5_bytes;
  logic [COMPARATORS-1:0]       s5_found;
  logic [COMPARATORS-1:0]       s5_target;
  logic [COMPARATORS-1:0][13:0] s5_position;
  logic [COMPARATORS-1:0][13:0] s5_distance;
  logic [COMPARATORS-1:0][13:0] distance;

  logic [3:0]        read_recent;
  logic [3:0][127:0] captured;
  logic [3:0]        capture_clk;
  logic [3:0][127:0] fresh_data;

  logic                         s6_valid;
  logic                         s6_last;
  logic [11:0]                  s6_index;
  logic [COMPARATORS-1:0][4:0]  s6_remain;
  logic [GROUP_BYTES-1:0][7:0]  s6_bytes;
  logic [COMPARATORS-1:0]       s6_found;
  logic [COMPARATORS-1:0]       s6_target;
  logic [COMPARATORS-1:0][13:0] s6_position;
  logic [COMPARATORS-1:0][13:0] s6_distance;
  logic [3:0][127:0]            s6_data;

  logic [COMPARATORS-1:0][255:0] row_pair;
  logic [COMPARATORS-1:0][255:0] row_shifted;
  logic [COMPARATORS-1:0][15:0]  compare_mask;

  logic                              s7_valid;
  logic                              s7_last;
  logic [11:0]                       s7_index;
  logic [COMPARATORS-1:0][4:0]       s7_remain;
  logic [GROUP_BYTES-1:0][7:0]       s7_bytes;
  logic [COMPARATORS-1:0]            s7_found;
  logic [COMPARATORS-1:0]            s7_target;
  logic [COMPARATORS-1:0][13:0]      s7_position;
  logic [COMPARATORS-1:0][13:0]      s7_distance;
  logic [COMPARATORS-1:0][15:0][7:0] s7_window;
  logic [COMPARATORS-1:0][15:0]      s7_mask;

  logic [COMPARATORS-1:0][15:0] byte_equal;
  logic [COMPARATORS-1:0][4:0]  equal_length;

  lze_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 5, distance of each candidate while its rows are read
  // --------------------------------------------------------------------------

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      distance[position] = {2'b11, candidate_index | 12'(position)} - candidate_position[position];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= candidate_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s5_last     <= candidate_last;
    s5_index    <= candidate_index;
    s5_remain   <= candidate_remain;
    s5_bytes    <= candidate_bytes;
    s5_found    <= window_survive;
    s5_target   <= candidate_target;
    s5_position <= candidate_position;
    s5_distance <= distance;
  end

  // --------------------------------------------------------------------------
  // Stage 6, window data capture
  // --------------------------------------------------------------------------

  // Read data is captured the cycle after the read even in a stall, and the
  // stage register takes the live or the captured copy when it advances.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_recent <= 4'b0000;
    end else begin
      read_recent <= window_read;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    lze_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_recent[bank]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[bank])
    );

    logic [127:0] data;

    always_ff @(posedge capture_clk[bank]) begin
      data <= window_data[bank];
    end

    assign captured[bank] = data;

    assign fresh_data[bank] = read_recent[bank] ? window_data[bank] : captured[bank];
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s6_last     <= s5_last;
    s6_index    <= s5_index;
    s6_remain   <= s5_remain;
    s6_bytes    <= s5_bytes;
    s6_found    <= s5_found;
    s6_target   <= s5_target;
    s6_position <= s5_position;
    s6_distance <= s5_distance;
    s6_data     <= fresh_data;
  end

  // --------------------------------------------------------------------------
  // Stage 7, align the candidate bytes
  // --------------------------------------------------------------------------

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      row_pair[position]    = {s6_data[s6_position[position][5:4] + 2'd1], s6_data[s6_position[position][5:4]]};
      row_shifted[position] = row_pair[position] >> {s6_position[position][3:0], 3'b000};
      for (int index = 0; index < 16; index++) begin
        compare_mask[position][index] = (s6_remain[position] > 5'(index));
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s7_last     <= s6_last;
    s7_index    <= s6_index;
    s7_remain   <= s6_remain;
    s7_bytes    <= s6_bytes;
    s7_found    <= s6_found;
    s7_target   <= s6_target;
    s7_position <= s6_position;
    s7_distance <= s6_distance;
    for (int position = 0; position < COMPARATORS; position++) begin
      s7_window[position] <= row_shifted[position][127:0];
    end
    s7_mask <= compare_mask;
  end

  // --------------------------------------------------------------------------
  // Stage 8, compare
  // --------------------------------------------------------------------------

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      for (int index = 0; index < 16; index++) begin
        byte_equal[position][index] = s7_mask[position][index]
                                    & (s7_window[position][index] == s7_bytes[position + index]);
      end
      equal_length[position] = 5'd16;
      for (int index = 15; index >= 0; index--) begin
        if (!byte_equal[position][index]) begin
          equal_length[position] = 5'(index);
        end
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= s7_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    match_last     <= s7_last;
    match_index    <= s7_index;
    match_target   <= s7_target;
    match_distance <= s7_distance;
    match_position <= s7_position;
    for (int position = 0; position < COMPARATORS; position++) begin
      match_literal[position]  <= s7_bytes[position];
      match_length[position]   <= s7_found[position] ? equal_length[position] : 5'd0;
      match_present[position]  <= (s7_remain[position] != 5'd0);
      match_long[position]     <= (s7_remain[position] == 5'd17);
      match_single[position]   <= (s7_remain[position] == 5'd1);
      match_two_left[position] <= (s7_remain[position] == 5'd2);
      match_useful[position]   <= s7_found[position] & (&byte_equal[position][3:0]);
      match_full[position]     <= s7_found[position] & (&byte_equal[position]);
      match_over_two[position] <= s7_found[position] & (&byte_equal[position][2:0]);
      match_empty[position]    <= ~(s7_found[position] & byte_equal[position][0]);
      match_ends[position]     <= s7_found[position] & (s7_remain[position] != 5'd17)
                                & (&(byte_equal[position] | ~s7_mask[position]));
    end
  end

endmodule
