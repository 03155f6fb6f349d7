// ----------------------------------------------------------------------------
// lze_lane_bist.sv
// March C- controller for the lane SRAMs
// ----------------------------------------------------------------------------

module lze_lane_bist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_en,

  // Shared BIST port of the eight wrappers
  output logic                 bist_select,
  output logic                 bist_enable,
  output logic                 bist_write,
  output logic [7:0]           bist_address,
  output logic                 bist_pattern,
  input  logic [3:0][127:0]    window_data,
  input  logic [3:0][63:0]     hash_data,

  output logic                 mbist_done,
  output logic                 mbist_fail
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       running;
  logic       finishing;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic       read_only;
  logic       write_only;
  logic       read_value;
  logic       element_down;
  logic       address_end;
  logic       step_address;
  logic       check_pending;
  logic       check_value;
  logic       mismatch;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign write_only   = (element == 3'd0);
  assign read_only    = (element == ELEMENT_LAST);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign element_down = (element >= 3'd3);
  assign address_end  = element_down ? (address == 8'd0) : (address == 8'd255);
  assign step_address = write_only | read_only | write_phase;

  // Done waits one cycle for the compare of the last read
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      running     <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      finishing   <= 1'b0;
      mbist_done  <= 1'b0;
    end else if (finishing) begin
      finishing  <= 1'b0;
      mbist_done <= 1'b1;
    end else if (!running && !mbist_done) begin
      running <= 1'b1;
    end else if (running) begin
      write_phase <= ~write_only & ~read_only & ~write_phase;
      if (step_address) begin
        if (address_end) begin
          if (element == ELEMENT_LAST) begin
            running   <= 1'b0;
            finishing <= 1'b1;
          end
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? 8'd255 : 8'd0;
        end else begin
          address <= element_down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // Elements 1 and 3 write ones, the others zeros
  assign bist_enable  = running;
  assign bist_write   = write_only | write_phase;
  assign bist_address = address;
  assign bist_pattern = (element == 3'd1) | (element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= mbist_en;
    end
  end

  // --------------------------------------------------------------------------
  // Compare, the cycle after each read
  // --------------------------------------------------------------------------

  always_comb begin
    mismatch = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      mismatch = mismatch | (|(window_data[bank] ^ {128{check_value}}));
      mismatch = mismatch | (|(hash_data[bank] ^ {64{check_value}}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      check_pending <= 1'b0;
      check_value   <= 1'b0;
      mbist_fail    <= 1'b0;
    end else begin
      check_pending <= running & ~write_only & ~write_phase;
      check_value   <= read_value;
      if (check_pending & mismatch) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
