// ----------------------------------------------------------------------------
// lze_load_engine.sv
// Credited image load and record write FIFO
// ----------------------------------------------------------------------------

module lze_load_engine #(
  parameter int LOAD_DEPTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Load port
  input  logic                 ld_valid,
  input  logic                 ld_first,
  input  logic                 ld_last,
  input  logic [255:0]         ld_data,
  output logic                 ld_credit,

  // Record port
  input  logic                 rec_valid,
  output logic                 rec_ready,
  input  logic [127:0]         rec_data,
  input  logic [4:0]           rec_bytes,
  input  logic                 rec_last,

  // Record state
  input  logic                 record_done,
  output logic                 record_active,
  output logic                 record_start,
  output logic                 record_end,
  output logic [12:0]          record_length,
  output logic [8:0]           rows_received,
  output logic [8:0]           rows_written,

  // Record row writes into the window
  output logic [3:0]           row_write_request,
  output logic [3:0][7:0]      row_write_index,
  output logic [3:0][127:0]    row_write_data,
  input  logic [3:0]           row_write_grant,

  // Image writes into the banks
  output logic                 load_hash_write,
  output logic [7:0]           load_hash_address,
  output logic                 load_window_write,
  output logic                 load_window_upper,
  output logic [7:0]           load_window_address,
  output logic [255:0]         load_data,
  output logic [13:0]          window_low
);

  localparam int POINTER_BITS = $clog2(LOAD_DEPTH);
  localparam int FIFO_ROWS    = 4;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic         port_first;
  logic         port_last;
  logic [255:0] port_data;
  logic         port_clk;

  logic [LOAD_DEPTH-1:0][255:0] load_entry_data;
  logic [LOAD_DEPTH-1:0]        load_entry_first;
  logic [LOAD_DEPTH-1:0]        load_entry_last;
  logic [LOAD_DEPTH-1:0]        load_entry_clk;
  logic [POINTER_BITS-1:0]      load_write_pointer;
  logic [POINTER_BITS-1:0]      load_read_pointer;
  logic [POINTER_BITS:0]        load_count;
  logic                         load_pop;
  logic                         head_first;
  logic                         head_last;
  logic [1:0]                   loads_open;
  logic [1:0]                   loads_open_next;
  logic [8:0]                   table_row;
  logic [8:0]                   prefix_row;
  logic [13:0]                  prefix_length;
  logic [8:0]                   prefix_rows;

  logic                 record_accept;
  logic [FIFO_ROWS-1:0] fifo_clk;
  logic [8:0]           rows_received_next;
  logic [2:0]           occupancy;
  logic [FIFO_ROWS-1:0] pending;
  logic [FIFO_ROWS-1:0] pending_next;
  logic [2:0]           written_steps;
  logic [2:0]           occupancy_next;
  logic                 accepted_last;
  logic                 accepted_last_next;
  logic                 last_held;
  logic                 ready_idle;
  logic                 ready_accept;
  logic                 ready_next;
  logic                 push_valid;
  logic [127:0]         push_data;
  logic [4:0]           push_bytes;
  logic                 push_last;
  logic                 record_port_clk;
  logic                 loading_next;

  // --------------------------------------------------------------------------
  // Load port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= ld_valid;
      port_first <= ld_valid & ld_first;
      port_last  <= ld_valid & ld_last;
    end
  end

  lze_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ld_data;
  end

  // --------------------------------------------------------------------------
  // Load buffer, one entry per credit
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < LOAD_DEPTH; entry++) begin : g_load_entry
    lze_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_valid & (load_write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (load_entry_clk[entry])
    );

    logic [255:0] data;
    logic         first;
    logic         last;

    always_ff @(posedge load_entry_clk[entry]) begin
      data  <= port_data;
      first <= port_first;
      last  <= port_last;
    end

    assign load_entry_data[entry]  = data;
    assign load_entry_first[entry] = first;
    assign load_entry_last[entry]  = last;
  end

  // Beats drain into the banks only between records
  assign load_pop   = (load_count != '0) & ~record_active;

  always_comb begin
    head_first = 1'b0;
    head_last  = 1'b0;
    load_data  = '0;
    for (int entry = 0; entry < LOAD_DEPTH; entry++) begin
      if (load_read_pointer == POINTER_BITS'(entry)) begin
        head_first = load_entry_first[entry];
        head_last  = load_entry_last[entry];
        load_data  = load_entry_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write_pointer <= '0;
      load_read_pointer  <= '0;
      load_count         <= '0;
      ld_credit          <= 1'b0;
    end else begin
      if (port_valid) begin
        load_write_pointer <= (load_write_pointer == POINTER_BITS'(LOAD_DEPTH - 1)) ? '0 : load_write_pointer + 1'b1;
      end
      if (load_pop) begin
        load_read_pointer <= (load_read_pointer == POINTER_BITS'(LOAD_DEPTH - 1)) ? '0 : load_read_pointer + 1'b1;
      end
      load_count <= load_count + (POINTER_BITS + 1)'(port_valid) - (POINTER_BITS + 1)'(load_pop);
      ld_credit  <= load_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode: header, 256 table rows, then the prefix rows
  // --------------------------------------------------------------------------

  assign prefix_length = load_data[13:0];
  assign prefix_rows   = 9'((15'(prefix_length) + 15'd31) >> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_row  <= 9'd256;
      prefix_row <= '0;
      window_low <= 14'd12288;
    end else if (load_pop) begin
      if (head_first) begin
        table_row  <= '0;
        prefix_row <= 9'd384 - prefix_rows;
        window_low <= 14'd12288 - prefix_length;
      end else if (!table_row[8]) begin
        table_row <= table_row + 9'd1;
      end else begin
        prefix_row <= prefix_row + 9'd1;
      end
    end
  end

  assign load_hash_write     = load_pop & ~head_first & ~table_row[8];
  assign load_hash_address   = table_row[7:0];
  assign load_window_write   = load_pop & ~head_first & table_row[8];
  assign load_window_upper   = prefix_row[0];
  assign load_window_address = prefix_row[8:1];

  // A load runs from its header at the port until its last beat is written.
  // Loads are counted, so a second load that follows at once keeps the lane
  // busy after the first one ends.
  assign loads_open_next = loads_open + 2'(ld_valid & ld_first) - 2'(load_pop & head_last);
  assign loading_next    = (loads_open_next != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_open <= '0;
    end else begin
      loads_open <= loads_open_next;
    end
  end

  // --------------------------------------------------------------------------
  // Record port register
  // --------------------------------------------------------------------------

  assign record_accept = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= record_accept;
    end
  end

  lze_clock_gate u_record_port_gate (
    .clk         (clk),
    .enable      (record_accept),
    .test_enable (test_enable),
    .gated_clk   (record_port_clk)
  );

  always_ff @(posedge record_port_clk) begin
    push_data  <= rec_data;
    push_bytes <= rec_bytes;
    push_last  <= rec_last;
  end

  // --------------------------------------------------------------------------
  // Record write FIFO, drained into the window whatever issue does
  // --------------------------------------------------------------------------

  // Four consecutive rows lie in the four banks, so the FIFO keeps row r in
  // slot r mod 4 and each slot is written as soon as its own bank is free.
  // The written count covers the rows written from the record start
  // without a gap; a slot takes a new row only when that count has passed
  // its old one.
  assign record_start = push_valid & ~record_active;

  always_comb begin
    for (int slot = 0; slot < FIFO_ROWS; slot++) begin
      pending_next[slot] = (pending[slot] & ~row_write_grant[slot])
                         | (push_valid & (rows_received[1:0] == 2'(slot)));
    end
  end

  // Rows that join the written count this cycle
  always_comb begin
    logic  gap;
    gap           = 1'b0;
    written_steps = '0;
    for (int step = 0; step < FIFO_ROWS; step++) begin
      if ((3'(step) < occupancy) & ~gap & ~pending_next[2'(rows_written[1:0] + 2'(step))]) begin
        written_steps = written_steps + 3'd1;
      end else begin
        gap = 1'b1;
      end
    end
  end

  assign rows_received_next = record_done ? 9'd0 : rows_received + 9'(push_valid);
  assign occupancy_next     = occupancy + 3'(push_valid) - written_steps;
  assign accepted_last_next = ~record_done & (accepted_last | (record_accept & rec_last));

  // Ready leaves room for the beat in the port register as well. The port's
  // valid and last only pick between two precomputed answers.
  assign last_held    = accepted_last & ~record_done;
  assign ready_idle   = ~last_held & (occupancy_next < 3'(FIFO_ROWS));
  assign ready_accept = ~last_held & ~rec_last & (occupancy_next < 3'(FIFO_ROWS - 1));
  assign ready_next   = ~loading_next & (record_accept ? ready_accept : ready_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      record_end    <= 1'b0;
      accepted_last <= 1'b0;
      rows_received <= '0;
      rows_written  <= '0;
      occupancy     <= '0;
      pending       <= '0;
      rec_ready     <= 1'b0;
    end else begin
      record_active <= ~record_done & (record_active | record_start);
      record_end    <= ~record_done & (record_end | (push_valid & push_last));
      accepted_last <= accepted_last_next;
      rows_received <= rows_received_next;
      rows_written  <= record_done ? 9'd0 : rows_written + 9'(written_steps);
      occupancy     <= record_done ? 3'd0 : occupancy_next;
      pending       <= record_done ? '0 : pending_next;
      rec_ready     <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid & push_last) begin
      record_length <= {rows_received[7:0], 4'b0000} + 13'(push_bytes);
    end
  end

  for (genvar slot = 0; slot < FIFO_ROWS; slot++) begin : g_fifo_row
    logic [127:0] row;
    logic [7:0]   index;

    lze_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (push_valid & (rows_received[1:0] == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (fifo_clk[slot])
    );

    always_ff @(posedge fifo_clk[slot]) begin
      row   <= push_data;
      index <= rows_received[7:0];
    end

    assign row_write_request[slot] = pending[slot];
    assign row_write_index[slot]   = index;
    assign row_write_data[slot]    = row;
  end

endmodule
