// ----------------------------------------------------------------------------
// lze_store_bist.sv
// March C- controller for the twelve store SRAMs
// ----------------------------------------------------------------------------

module lze_store_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mbist_en,

  output logic            bist_sel,
  output logic            bist_ce,
  output logic            bist_we,
  output logic [7:0]      bist_addr,
  output logic            bist_wbit,
  input  logic [3071:0]   bist_rd,

  output logic            mbist_done,
  output logic            mbist_fail
);

  // ------------------------------------------------------------------------
  // March sequence
  // ------------------------------------------------------------------------
  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
  // down r0. An element with two operations spends two cycles an address.

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t      state_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  addr_q;
  logic [1:0]  drain_q;

  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_bit;
  logic        last_addr;

  always_comb begin
    two_ops    = (element_q != 3'd0) && (element_q != 3'd5);
    descending = (element_q >= 3'd3);
    last_addr  = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
    case (element_q)
      3'd0:    op_bit = 1'b0;
      3'd1:    op_bit = second_q;
      3'd2:    op_bit = !second_q;
      3'd3:    op_bit = second_q;
      3'd4:    op_bit = !second_q;
      default: op_bit = 1'b0;
    endcase
    op_read = (element_q != 3'd0) && !second_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      state_q   <= IDLE;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      addr_q    <= 8'd0;
      drain_q   <= 2'd0;
    end else begin
      case (state_q)
        IDLE: begin
          state_q <= RUN;
        end
        RUN: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
            end else if (element_q == 3'd5) begin
              state_q <= DRAIN;
            end else begin
              element_q <= element_q + 3'd1;
              addr_q    <= (element_q >= 3'd2) ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (drain_q == 2'd3) begin
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // SRAM port
  // ------------------------------------------------------------------------

  // The wrappers' select follows mbist_en itself. It reaches every SRAM
  // input of the store, and as a port held by case analysis in each mode it
  // adds no timed path. The rest of the port leaves from flip-flops, because
  // the write bit alone fans out to all 3,072 data inputs.
  assign bist_sel = mbist_en;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_addr <= '0;
      bist_wbit <= 1'b0;
    end else begin
      bist_ce   <= (state_q == RUN);
      bist_we   <= (state_q == RUN) && !op_read;
      bist_addr <= addr_q;
      bist_wbit <= op_bit;
    end
  end

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------
  // A read reaches the SRAM a cycle after the controller issues it and its
  // data is valid a cycle later, so the expected bit follows by two
  // registers. Each SRAM is reduced on its own and registered before the
  // twelve results are combined.

  logic        check_p1_q;
  logic        expect_p1_q;
  logic        check_q;
  logic        expect_q;
  logic [11:0] mismatch_q;
  logic        fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      check_p1_q  <= 1'b0;
      expect_p1_q <= 1'b0;
      check_q     <= 1'b0;
      expect_q    <= 1'b0;
    end else begin
      check_p1_q  <= (state_q == RUN) && op_read;
      expect_p1_q <= op_bit;
      check_q     <= check_p1_q;
      expect_q    <= expect_p1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      mismatch_q <= '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (expect_q) begin
          mismatch_q[i] <= check_q && !(&bist_rd[256*i +: 256]);
        end else begin
          mismatch_q[i] <= check_q && (|bist_rd[256*i +: 256]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      fail_q <= 1'b0;
    end else if (|mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign mbist_done = (state_q == DONE);
  assign mbist_fail = fail_q;

endmodule
