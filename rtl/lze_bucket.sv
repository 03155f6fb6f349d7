// ----------------------------------------------------------------------------
// lze_bucket.sv
// Hash bank lookup, write registers and bypass
// ----------------------------------------------------------------------------

module lze_bucket #(
  parameter int COMPARATORS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               advance,
  input  logic                               record_start,

  // Lookup issue, stage 2
  input  logic                               issue_valid,
  input  logic                               issue_last,
  input  logic [11:0]                        issue_index,
  input  logic [COMPARATORS-1:0][4:0]        issue_remain,
  input  logic [COMPARATORS+14:0][7:0]       issue_bytes,
  input  logic [COMPARATORS-1:0][9:0]        issue_bucket,
  input  logic [COMPARATORS-1:0][1:0]        issue_check,
  input  logic [COMPARATORS-1:0]             issue_lookup,
  input  logic [3:0]                         group_read,
  input  logic [3:0]                         bank_read,

  // Hash banks
  input  logic [3:0][63:0]                   bank_data,
  output logic [3:0]                         retire_write,
  output logic [3:0][7:0]                    retire_address,
  output logic [3:0][63:0]                   retire_data,

  // Bucket data, stage 3 register
  output logic                               bucket_valid,
  output logic                               bucket_last,
  output logic [11:0]                        bucket_index,
  output logic [COMPARATORS-1:0][4:0]        bucket_remain,
  output logic [COMPARATORS+14:0][7:0]       bucket_bytes,
  output logic [COMPARATORS-1:0][63:0]       bucket_entries,
  output logic [COMPARATORS-1:0]             bucket_way3_valid,
  output logic [COMPARATORS-1:0][1:0]        bucket_check,
  output logic [COMPARATORS-1:0]             bucket_lookup
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic  issue;
  logic  stage_clk;
  logic  clear;

  logic [3:0][1:0]       entry_valid;
  logic [3:0]            entry_older;
  logic [3:0][1:0][7:0]  entry_address;
  logic [3:0][1:0][63:0] entry_value;
  logic [3:0][1:0]       entry_clk;

  logic [3:0]      retire_entry;
  logic [3:0]      retire_pick;
  logic [3:0][1:0] kept;
  logic [3:0][1:0] merge;
  logic [3:0][1:0] allocate;
  logic [3:0][1:0] load_entry;
  logic [3:0]      insert_here;
  logic            insert_enter;
  logic            insert_accepted;
  logic [63:0]     insert_value;

  logic [15:0][63:0] valid_bits;
  logic [15:0]       valid_enable;
  logic [15:0]       valid_clk;
  logic [63:0]       valid_set;

  logic [COMPARATORS-1:0][1:0] lookup_bank;
  logic [COMPARATORS-1:0][1:0] current_hit;
  logic [COMPARATORS-1:0]      insert_match;
  logic [COMPARATORS-1:0]      lookup_hit;
  logic [COMPARATORS-1:0]      lookup_hit_entry;

  logic                         s2_valid;
  logic                         s2_last;
  logic [11:0]                  s2_index;
  logic [COMPARATORS-1:0][4:0]  s2_remain;
  logic [COMPARATORS+14:0][7:0] s2_bytes;
  logic [COMPARATORS-1:0][9:0]  s2_bucket;
  logic [COMPARATORS-1:0][1:0]  s2_check;
  logic [COMPARATORS-1:0]       s2_lookup;
  logic [COMPARATORS-1:0]       s2_hit;
  logic [COMPARATORS-1:0]       s2_hit_entry;
  logic                         s2_insert;
  logic [COMPARATORS-1:0]       s2_insert_match;
  logic [COMPARATORS-1:0][63:0] s2_valid_group;

  logic [3:0]                   read_recent;
  logic [3:0][63:0]             captured;
  logic [3:0]                   capture_clk;
  logic [3:0][63:0]             fresh_data;
  logic [COMPARATORS-1:0][63:0] selected_data;
  logic [COMPARATORS-1:0]       way3_valid;

  assign issue = advance & issue_valid;
  assign clear = record_start | ~rst_n;

  lze_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // --------------------------------------------------------------------------
  // Retire, one oldest entry per bank not read by the issuing group
  // --------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      retire_entry[bank]   = (&entry_valid[bank]) ? entry_older[bank] : ~entry_valid[bank][0];
      retire_pick[bank]    = issue_valid & ~group_read[bank] & (|entry_valid[bank]);
      retire_write[bank]   = advance & retire_pick[bank];
      retire_address[bank] = entry_address[bank][retire_entry[bank]];
      retire_data[bank]    = entry_value[bank][retire_entry[bank]];
    end
  end

  // --------------------------------------------------------------------------
  // Insert of the previous group, after the retire
  // --------------------------------------------------------------------------

  // Retire and insert are decided as if the group issues, and the stall
  // only gates the writes, which keeps it off the decision path.
  assign insert_enter = issue_valid & s2_valid & s2_insert;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      insert_here[bank] = insert_enter & (s2_bucket[0][1:0] == 2'(bank));
      for (int entry = 0; entry < 2; entry++) begin
        kept[bank][entry]  = entry_valid[bank][entry] & ~(retire_pick[bank] & (retire_entry[bank] == 1'(entry)));
        merge[bank][entry] = kept[bank][entry] & (entry_address[bank][entry] == s2_bucket[0][9:2]);
      end
      allocate[bank][0]   = ~(|merge[bank]) & ~kept[bank][0];
      allocate[bank][1]   = ~(|merge[bank]) & kept[bank][0] & ~kept[bank][1];
      load_entry[bank][0] = advance & insert_here[bank] & (merge[bank][0] | allocate[bank][0]);
      load_entry[bank][1] = advance & insert_here[bank] & (merge[bank][1] | allocate[bank][1]);
    end
  end

  assign insert_accepted = |load_entry;

  // Write register state
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (clear) begin
        entry_valid[bank] <= 2'b00;
        entry_older[bank] <= 1'b0;
      end else if (issue) begin
        entry_valid[bank][0] <= kept[bank][0] | (insert_here[bank] & allocate[bank][0]);
        entry_valid[bank][1] <= kept[bank][1] | (insert_here[bank] & allocate[bank][1]);
        if (insert_here[bank] & allocate[bank][0]) begin
          entry_older[bank] <= 1'b1;
        end else if (insert_here[bank] & allocate[bank][1]) begin
          entry_older[bank] <= 1'b0;
        end
      end
    end
  end

  // Entry contents
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      lze_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load_entry[bank][entry]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[bank][entry])
      );

      logic [7:0]  address;
      logic [63:0] value;

      always_ff @(posedge entry_clk[bank][entry]) begin
        address <= s2_bucket[0][9:2];
        value   <= insert_value;
      end

      assign entry_address[bank][entry] = address;
      assign entry_value[bank][entry]   = value;
    end
  end

  // --------------------------------------------------------------------------
  // Valid vector, one bit per bucket, in groups of 64
  // --------------------------------------------------------------------------

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      valid_set[bit_index] = (s2_bucket[0][5:0] == 6'(bit_index));
    end
  end

  for (genvar group = 0; group < 16; group++) begin : g_valid
    assign valid_enable[group] = clear | (insert_accepted & (s2_bucket[0][9:6] == 4'(group)));

    lze_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (valid_enable[group]),
      .test_enable (test_enable),
      .gated_clk   (valid_clk[group])
    );

    logic [63:0] bits;

    always_ff @(posedge valid_clk[group]) begin
      if (clear) begin
        bits <= '0;
      end else begin
        bits <= bits | valid_set;
      end
    end

    assign valid_bits[group] = bits;
  end


  // --------------------------------------------------------------------------
  // Bypass compare at issue, against the state after the insert enters
  // --------------------------------------------------------------------------

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      lookup_bank[position] = issue_bucket[position][1:0];
      for (int entry = 0; entry < 2; entry++) begin
        current_hit[position][entry] = entry_valid[lookup_bank[position]][entry]
                                     & (entry_address[lookup_bank[position]][entry] == issue_bucket[position][9:2]);
      end
      insert_match[position] = s2_valid & s2_insert & (s2_bucket[0] == issue_bucket[position])
                             & ~(&entry_valid[lookup_bank[position]]);
      lookup_hit[position]        = (|current_hit[position]) | insert_match[position];
      lookup_hit_entry[position]  = ~current_hit[position][0] & (current_hit[position][1] | entry_valid[lookup_bank[position]][0]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 register
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_last       <= issue_last;
    s2_index      <= issue_index;
    s2_remain     <= issue_remain;
    s2_bytes      <= issue_bytes;
    s2_bucket     <= issue_bucket;
    s2_check      <= issue_check;
    s2_lookup     <= issue_lookup;
    s2_hit        <= lookup_hit;
    s2_hit_entry  <= lookup_hit_entry;
    s2_insert     <= issue_lookup[0] & ~issue_index[0];
    s2_insert_match <= insert_match;
    for (int position = 0; position < COMPARATORS; position++) begin
      s2_valid_group[position] <= valid_bits[issue_bucket[position][9:6]];
    end
  end

  // --------------------------------------------------------------------------
  // Read data capture, the cycle after each read whatever the stall
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_recent <= 4'b0000;
    end else begin
      read_recent <= bank_read;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    lze_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_recent[bank]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[bank])
    );

    logic [63:0] data;

    always_ff @(posedge capture_clk[bank]) begin
      data <= bank_data[bank];
    end

    assign captured[bank] = data;

    assign fresh_data[bank] = read_recent[bank] ? bank_data[bank] : captured[bank];
  end

  // --------------------------------------------------------------------------
  // Stage 3, bucket data select and insert formation
  // --------------------------------------------------------------------------

  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      if (s2_hit[position]) begin
        selected_data[position] = entry_value[s2_bucket[position][1:0]][s2_hit_entry[position]];
      end else begin
        selected_data[position] = fresh_data[s2_bucket[position][1:0]];
      end
    end
  end

  // The valid bit is read in two halves, its group of 64 at issue and the
  // bit here. The previous group's insert enters after the group is read,
  // so its own bucket is added from the bypass compare.
  always_comb begin
    for (int position = 0; position < COMPARATORS; position++) begin
      way3_valid[position] = s2_valid_group[position][s2_bucket[position][5:0]] | s2_insert_match[position];
    end
  end

  // Way 3 takes the even position, at window address 12288 + index
  assign insert_value = {s2_check[0], 2'b11, s2_index, selected_data[0][47:0]};

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      bucket_valid <= 1'b0;
    end else begin
      bucket_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    bucket_last       <= s2_last;
    bucket_index      <= s2_index;
    bucket_remain     <= s2_remain;
    bucket_bytes      <= s2_bytes;
    bucket_entries    <= selected_data;
    bucket_way3_valid <= way3_valid;
    bucket_check      <= s2_check;
    bucket_lookup     <= s2_lookup;
  end

endmodule
