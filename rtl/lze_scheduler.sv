// ----------------------------------------------------------------------------
// lze_scheduler.sv
// Group issue, stall and bank access grants
// ----------------------------------------------------------------------------

module lze_scheduler #(
  parameter int COMPARATORS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  output logic                               advance,

  // Record state
  input  logic                               record_active,
  input  logic                               record_start,
  input  logic                               record_end,
  input  logic [12:0]                        record_length,
  input  logic [8:0]                         rows_received,
  input  logic [8:0]                         rows_written,

  // Record row writes into the window
  input  logic [3:0]                         row_write_request,
  input  logic [3:0][7:0]                    row_write_index,
  input  logic [3:0][127:0]                  row_write_data,
  output logic [3:0]                         row_write_grant,

  // Image load writes
  input  logic                               load_hash_write,
  input  logic [7:0]                         load_hash_address,
  input  logic                               load_window_write,
  input  logic                               load_window_upper,
  input  logic [7:0]                         load_window_address,
  input  logic [255:0]                       load_data,

  // Lookup issue to the bucket stage
  output logic                               issue_valid,
  output logic                               issue_last,
  output logic [11:0]                        issue_index,
  output logic [COMPARATORS-1:0][4:0]        issue_remain,
  output logic [COMPARATORS+14:0][7:0]       issue_bytes,
  output logic [COMPARATORS-1:0][9:0]        issue_bucket,
  output logic [COMPARATORS-1:0][1:0]        issue_check,
  output logic [COMPARATORS-1:0]             issue_lookup,
  output logic [3:0]                         group_read,
  output logic [3:0]                         bank_read,
  input  logic [3:0]                         retire_write,
  input  logic [3:0][7:0]                    retire_address,
  input  logic [3:0][63:0]                   retire_data,

  // Candidates for the window read
  input  logic                               candidate_valid,
  input  logic [COMPARATORS-1:0]             candidate_found,
  input  logic [COMPARATORS-1:0]             candidate_target,
  input  logic [COMPARATORS-1:0][9:0]        candidate_row_low,
  input  logic [COMPARATORS-1:0][9:0]        candidate_row_high,
  input  logic [COMPARATORS-1:0]             candidate_two_rows,
  output logic [COMPARATORS-1:0]             window_survive,
  output logic [3:0]                         window_read,

  // Token output room
  input  logic                               token_room,

  // Hash bank ports
  output logic [3:0]                         hash_enable,
  output logic [3:0]                         hash_write,
  output logic [3:0][7:0]                    hash_address,
  output logic [3:0][63:0]                   hash_write_data,

  // Window bank ports
  output logic [3:0]                         window_enable,
  output logic [3:0]                         window_write,
  output logic [3:0][7:0]                    window_address,
  output logic [3:0][127:0]                  window_write_data,
  input  logic [3:0][127:0]                  window_data
);

  localparam int GROUP_BYTES = COMPARATORS + 15;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic  stage_clk;
  logic  stall;
  logic  starve;
  logic  window_wait;

  logic [8:0]        current_row;
  logic              refill_request;
  logic [1:0]        refill_bank;
  logic              refill_read;
  logic [8:0]        fill_row;
  logic [1:0]        fill_slot;
  logic              fill_pending;
  logic [1:0]        fill_pending_slot;
  logic [1:0]        fill_pending_bank;
  logic [8:0]        rows_present;
  logic [2:0]        slot_clk;
  logic [2:0][127:0] row_slots;
  logic [1:0]        row_slot;
  logic [1:0]        row_slot_next;

  logic [12:0]                 next_index;
  logic [8:0]                  need_row;
  logic [12:0]                 next_index_step;
  logic [12:0]                 need_index_step;
  logic                        groups_remain;
  logic                        bytes_ready;
  logic                        issue_group;
  logic [12:0]                 length_left;
  logic [255:0]                row_pair;
  logic [GROUP_BYTES*8-1:0]    row_shifted;
  logic [COMPARATORS-1:0][4:0] group_remain;
  logic                        group_last;

  logic                        s0_valid;
  logic                        s0_last;
  logic [11:0]                 s0_index;
  logic [COMPARATORS-1:0][4:0] s0_remain;
  logic [GROUP_BYTES-1:0][7:0] s0_bytes;
  logic [COMPARATORS-1:0][9:0] hash_bucket;
  logic [COMPARATORS-1:0][1:0] hash_check;

  logic [COMPARATORS-1:0] hashed;
  logic [COMPARATORS-1:0] shared;
  logic [COMPARATORS-1:0] dropped;
  logic [COMPARATORS-1:0] own_read;
  logic [3:0][7:0]        read_address;

  logic [COMPARATORS-1:0][COMPARATORS-1:0] outranks;
  logic [COMPARATORS-1:0][3:0]             first_need;
  logic [COMPARATORS-1:0][3:0]             need_bank;
  logic [COMPARATORS-1:0][3:0][9:0]        bank_row;
  logic [COMPARATORS-1:0]                  claim_conflict;
  logic [3:0]                              needed;
  logic [COMPARATORS-1:0]                  row_pending;
  logic [3:0]                              claimed;
  logic [3:0][9:0]                         claimed_row;
  logic [3:0][7:0]                         spare_address;

  // --------------------------------------------------------------------------
  // Stall, which freezes every stage and issues no read
  // --------------------------------------------------------------------------

  assign stall   = starve | window_wait | ~token_room;
  assign advance = ~stall;

  lze_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // --------------------------------------------------------------------------
  // Record rows of issue, read back from the window
  // --------------------------------------------------------------------------

  // Issue holds rows R to R+2 of the record in three slots, R being the row
  // of its next position. A row is read back from the window once it is
  // written and its slot is free, in a cycle in which no advancing candidate
  // needs its bank.
  assign current_row    = next_index[12:4];
  assign refill_request = record_active & (fill_row < rows_written) & ({1'b0, fill_row} < {1'b0, current_row} + 10'd3);
  assign refill_bank    = fill_row[1:0];
  assign refill_read    = refill_request & ~(needed[refill_bank] & advance);

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      fill_row     <= '0;
      fill_slot    <= '0;
      fill_pending <= 1'b0;
      rows_present <= '0;
    end else begin
      fill_pending <= refill_read;
      if (refill_read) begin
        fill_row  <= fill_row + 9'd1;
        fill_slot <= (fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1;
      end
      if (fill_pending) begin
        rows_present <= rows_present + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_pending_slot <= fill_slot;
    fill_pending_bank <= refill_bank;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_row_slot
    logic [127:0] row;

    lze_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fill_pending & (fill_pending_slot == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      row <= window_data[fill_pending_bank];
    end

    assign row_slots[slot] = row;
  end

  // --------------------------------------------------------------------------
  // Stage 0, group issue
  // --------------------------------------------------------------------------

  // A group waits for the byte 16 past its last position, or for the record
  // end, so that every position knows whether a chain may run past it.
  assign groups_remain = record_active & (~record_end | (next_index < record_length));
  assign bytes_ready   = (need_row < rows_present) | (record_end & (rows_present == rows_received));
  assign issue_group   = groups_remain & bytes_ready;
  assign starve        = groups_remain & ~bytes_ready;

  assign next_index_step = next_index + 13'(COMPARATORS);
  assign need_index_step = next_index_step + 13'(COMPARATORS + 15);

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      next_index <= '0;
      need_row   <= 9'((COMPARATORS + 15) >> 4);
      row_slot   <= '0;
    end else if (advance & issue_group) begin
      next_index <= next_index_step;
      need_row   <= 9'(need_index_step >> 4);
      if (next_index_step[4] != next_index[4]) begin
        row_slot <= row_slot_next;
      end
    end
  end

  assign row_slot_next = (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;

  always_comb begin
    row_pair = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (row_slot == 2'(slot)) begin
        row_pair[127:0] = row_slots[slot];
      end
      if (row_slot_next == 2'(slot)) begin
        row_pair[255:128] = row_slots[slot];
      end
    end
  end

  assign row_shifted = (GROUP_BYTES*8)'(row_pair >> {next_index[3:0], 3'b000});
  assign length_left = record_length - next_index;

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      if (!record_end) begin
        group_remain[position] = 5'd17;
      end else if (length_left <= 13'(position)) begin
        group_remain[position] = 5'd0;
      end else if (length_left >= 13'(position + 17)) begin
        group_remain[position] = 5'd17;
      end else begin
        group_remain[position] = 5'(length_left - 13'(position));
      end
    end
  end

  assign group_last = record_end & (next_index_step >= record_length);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue_group;
    end
  end

  always_ff @(posedge stage_clk) begin
    s0_last   <= group_last;
    s0_index  <= next_index[11:0];
    s0_remain <= group_remain;
    s0_bytes  <= row_shifted;
  end

  // --------------------------------------------------------------------------
  // Stage 1, hash
  // --------------------------------------------------------------------------

  for (genvar position = 0; position < COMPARATORS; position++) begin : g_hash
    lze_hasher u_hasher (
      .word   ({s0_bytes[position + 3], s0_bytes[position + 2], s0_bytes[position + 1], s0_bytes[position]}),
      .bucket (hash_bucket[position]),
      .check  (hash_check[position])
    );
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= s0_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    issue_last   <= s0_last;
    issue_index  <= s0_index;
    issue_remain <= s0_remain;
    issue_bytes  <= s0_bytes;
    issue_bucket <= hash_bucket;
    issue_check  <= hash_check;
  end

  // --------------------------------------------------------------------------
  // Stage 2, hash bank arbitration
  // --------------------------------------------------------------------------

  // A later position shares an earlier read of its bucket, and is dropped
  // when an earlier read holds its bank for another bucket.
  always_comb begin
    logic [COMPARATORS-1:0] reading;
    reading = '0;
    for (int position = 0; position < COMPARATORS; position++) begin
      hashed[position]  = issue_valid & (issue_remain[position] >= 5'd4);
      shared[position]  = 1'b0;
      dropped[position] = 1'b0;
      for (int earlier = 0; earlier < position; earlier++) begin
        if (reading[earlier] & (issue_bucket[earlier] == issue_bucket[position])) begin
          shared[position] = 1'b1;
        end else if (reading[earlier] & (issue_bucket[earlier][1:0] == issue_bucket[position][1:0])) begin
          dropped[position] = 1'b1;
        end
      end
      reading[position]      = hashed[position] & ~shared[position] & ~dropped[position];
      issue_lookup[position] = hashed[position] & ~dropped[position];
    end
    own_read = reading;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      group_read[bank]   = 1'b0;
      read_address[bank] = '0;
      for (int position = COMPARATORS - 1; position >= 0; position--) begin
        if (own_read[position] & (issue_bucket[position][1:0] == 2'(bank))) begin
          group_read[bank]   = 1'b1;
          read_address[bank] = issue_bucket[position][9:2];
        end
      end
    end
  end

  assign bank_read = group_read & {4{advance}};

  // Hash bank ports: image load, lookup read, then retire write
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      hash_enable[bank]     = load_hash_write | bank_read[bank] | retire_write[bank];
      hash_write[bank]      = load_hash_write | ~group_read[bank];
      hash_address[bank]    = retire_address[bank];
      hash_write_data[bank] = retire_data[bank];
      if (load_hash_write) begin
        hash_address[bank]    = load_hash_address;
        hash_write_data[bank] = load_data[bank * 64 +: 64];
      end else if (group_read[bank]) begin
        hash_address[bank] = read_address[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5, window bank claims
  // --------------------------------------------------------------------------

  // Banks and rows that each candidate needs
  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        need_bank[position][bank] = candidate_valid & candidate_found[position]
                                  & ((candidate_row_low[position][1:0] == 2'(bank))
                                     | (candidate_two_rows[position] & (candidate_row_high[position][1:0] == 2'(bank))));
        bank_row[position][bank]  = (candidate_row_low[position][1:0] == 2'(bank)) ? candidate_row_low[position]
                                                                                   : candidate_row_high[position];
      end
    end
  end

  // The chain target claims its rows first, then the others in group order;
  // a candidate that needs a bank claimed for another row is dropped. With
  // at most two candidates the one ranked first always keeps its rows, so
  // each pair is settled on its own.
  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      for (int other = 0; other < COMPARATORS; other++) begin
        outranks[other][position] = (other != position)
                                  & (candidate_target[other] | (~candidate_target[position] & (other < position)));
      end
    end
  end

  always_comb begin
    claimed = '0;
    for (int position = 0; position < COMPARATORS; position++) begin
      claim_conflict[position] = 1'b0;
      for (int other = 0; other < COMPARATORS; other++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (outranks[other][position] & need_bank[other][bank] & need_bank[position][bank]
              & (bank_row[other][bank] != bank_row[position][bank])) begin
            claim_conflict[position] = 1'b1;
          end
        end
      end
      window_survive[position] = (need_bank[position] != 4'b0000) & ~claim_conflict[position];
      if (window_survive[position]) begin
        claimed = claimed | need_bank[position];
      end
    end
  end

  // A bank's row comes from the first ranked candidate that needs it; a
  // later one that needs the bank either shares the row or is dropped.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      claimed_row[bank] = '0;
      for (int position = 0; position < COMPARATORS; position++) begin
        first_need[position][bank] = need_bank[position][bank];
        for (int other = 0; other < COMPARATORS; other++) begin
          if (outranks[other][position] & need_bank[other][bank]) begin
            first_need[position][bank] = 1'b0;
          end
        end
        if (first_need[position][bank]) begin
          claimed_row[bank] = bank_row[position][bank];
        end
      end
    end
  end

  always_comb begin
    needed = '0;
    for (int position = 0; position < COMPARATORS; position++) begin
      needed = needed | need_bank[position];
    end
  end

  assign window_read = claimed & {4{advance}};

  // A candidate row of the record that is buffered but not yet written holds
  // the lane until the row write takes a free bank cycle.
  function automatic logic row_unwritten(logic [9:0] row, logic [8:0] written, logic [8:0] received);
    return (row[9:8] == 2'b11) & ({1'b0, row[7:0]} >= written) & ({1'b0, row[7:0]} < received);
  endfunction

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      row_pending[position] = candidate_valid & candidate_found[position]
                            & (row_unwritten(candidate_row_low[position], rows_written, rows_received)
                               | (candidate_two_rows[position]
                                  & row_unwritten(candidate_row_high[position], rows_written, rows_received)));
    end
  end

  assign window_wait = |row_pending;

  // Record rows take the banks that neither an advancing candidate nor the
  // read-back needs. Needed banks rather than claimed ones keep the claim
  // result off this path.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      row_write_grant[bank] = row_write_request[bank] & ~(needed[bank] & advance)
                            & ~(refill_read & (refill_bank == 2'(bank)));
    end
  end

  // Window bank ports: image load, candidate read, read-back, then record
  // row write. The stall picks between two addresses formed without it.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (refill_request & (refill_bank == 2'(bank))) begin
        spare_address[bank] = {2'b11, fill_row[7:2]};
      end else begin
        spare_address[bank] = {2'b11, row_write_index[bank][7:2]};
      end
      window_enable[bank]     = 1'b0;
      window_write[bank]      = 1'b0;
      window_address[bank]    = (needed[bank] & advance) ? claimed_row[bank][9:2] : spare_address[bank];
      window_write_data[bank] = row_write_data[bank];
      if (load_window_write & (load_window_upper == 1'(bank >> 1))) begin
        window_enable[bank]     = 1'b1;
        window_write[bank]      = 1'b1;
        window_address[bank]    = load_window_address;
        window_write_data[bank] = load_data[(bank % 2) * 128 +: 128];
      end else if (window_read[bank]) begin
        window_enable[bank] = 1'b1;
      end else if (refill_read & (refill_bank == 2'(bank))) begin
        window_enable[bank] = 1'b1;
      end else if (row_write_grant[bank]) begin
        window_enable[bank] = 1'b1;
        window_write[bank]  = 1'b1;
      end
    end
  end

endmodule
