// ----------------------------------------------------------------------------
// lze_store.sv
// Image store of twelve SRAMs as four slots
// ----------------------------------------------------------------------------

module lze_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // Fetch write port
  input  logic            wr_valid,
  input  logic [1:0]      wr_slot,
  input  logic [9:0]      wr_row,
  input  logic [255:0]    wr_data,

  // Loader read port
  input  logic            ld_rd_valid,
  input  logic [1:0]      ld_rd_slot,
  input  logic [9:0]      ld_rd_row,
  output logic            ld_rd_grant,
  output logic            ld_rd_data_valid,
  output logic [255:0]    ld_rd_data,

  // Merger read port, entropy SRAM of the slot only
  input  logic            mg_rd_valid,
  input  logic [1:0]      mg_rd_slot,
  input  logic [7:0]      mg_rd_addr,
  output logic            mg_rd_grant,
  output logic            mg_rd_data_valid,
  output logic [255:0]    mg_rd_data,

  // BIST port
  input  logic            bist_sel,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic            bist_wbit,
  output logic [3071:0]   bist_rd
);

  // ------------------------------------------------------------------------
  // Per-SRAM selects
  // ------------------------------------------------------------------------
  // SRAM 3s+p holds slot rows 256p to 256p+255 of slot s. The merger reads
  // only rows 256 to 511 (the entropy table), so it sees SRAM 3s+1 alone.

  logic [11:0]  wr_hit;
  logic [11:0]  ld_hit;
  logic [11:0]  mg_hit;
  logic [11:0]  ld_take;
  logic [11:0]  mg_take;
  logic [11:0]  sram_ce;
  logic [11:0]  sram_we;
  logic [7:0]   sram_addr [12];
  logic [255:0] sram_rd [12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      wr_hit[i] = wr_valid && (wr_slot == 2'(i / 3)) && (wr_row[9:8] == 2'(i % 3));
      ld_hit[i] = ld_rd_valid && (ld_rd_slot == 2'(i / 3)) && (ld_rd_row[9:8] == 2'(i % 3));
      mg_hit[i] = mg_rd_valid && (mg_rd_slot == 2'(i / 3)) && ((i % 3) == 1);
    end
  end

  // Fetch write first, then loader read, then merger read. The fetch only
  // ever writes a filling slot and a load only reads a resident one, so the
  // loader never meets the fetch, and its grant is its request. That keeps
  // the store's compares off the loader's one-read-a-cycle loop. The write
  // still wins the SRAM, and the assertion below watches the case.
  assign ld_rd_grant = ld_rd_valid;
  assign ld_take     = ld_hit & ~wr_hit;
  assign mg_take     = mg_hit & ~wr_hit & ~ld_hit;
  assign mg_rd_grant = |mg_take;

  // State before the first reset is arbitrary, so the checks below start
  // once a reset has been applied
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_load_meets_no_fetch: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(ld_rd_valid && wr_valid && (ld_rd_slot == wr_slot)));

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      sram_ce[i] = wr_hit[i] | ld_take[i] | mg_take[i];
      sram_we[i] = wr_hit[i];
      if (wr_hit[i]) begin
        sram_addr[i] = wr_row[7:0];
      end else if (ld_hit[i]) begin
        sram_addr[i] = ld_rd_row[7:0];
      end else begin
        sram_addr[i] = mg_rd_addr;
      end
    end
  end

  // ------------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------------

  logic [255:0] bist_wd;

  assign bist_wd = {256{bist_wbit}};

  for (genvar i = 0; i < 12; i++) begin : g_sram
    lze_sram_256x256 u_sram (
      .clk             (clk),
      .enable          (sram_ce[i]),
      .write           (sram_we[i]),
      .address         (sram_addr[i]),
      .write_data      (wr_data),
      .read_data       (sram_rd[i]),
      .bist_select     (bist_sel),
      .bist_enable     (bist_ce),
      .bist_write      (bist_we),
      .bist_address    (bist_addr),
      .bist_write_data (bist_wd)
    );
    assign bist_rd[256*i +: 256] = sram_rd[i];
  end

  // ------------------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------------------

  logic [11:0] ld_sel_q;
  logic        ld_pending_q;
  logic [3:0]  mg_sel_q;
  logic        mg_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_pending_q <= 1'b0;
      mg_pending_q <= 1'b0;
      ld_sel_q     <= '0;
      mg_sel_q     <= '0;
    end else begin
      ld_pending_q <= ld_rd_grant;
      mg_pending_q <= mg_rd_grant;
      ld_sel_q     <= ld_take;
      mg_sel_q     <= {mg_take[10], mg_take[7], mg_take[4], mg_take[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_rd_data_valid <= 1'b0;
      mg_rd_data_valid <= 1'b0;
    end else begin
      ld_rd_data_valid <= ld_pending_q;
      mg_rd_data_valid <= mg_pending_q;
    end
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  logic [255:0] ld_rd_next;
  logic [255:0] mg_rd_next;
  logic         ld_out_clk;
  logic         mg_out_clk;

  always_comb begin
    ld_rd_next = '0;
    for (int i = 0; i < 12; i++) begin
      ld_rd_next = ld_rd_next | (sram_rd[i] & {256{ld_sel_q[i]}});
    end
  end

  always_comb begin
    mg_rd_next = '0;
    for (int s = 0; s < 4; s++) begin
      mg_rd_next = mg_rd_next | (sram_rd[3 * s + 1] & {256{mg_sel_q[s]}});
    end
  end

  lze_clock_gate u_ld_out_gate (
    .clk         (clk),
    .enable      (ld_pending_q),
    .test_enable (test_enable),
    .gated_clk   (ld_out_clk)
  );

  lze_clock_gate u_mg_out_gate (
    .clk         (clk),
    .enable      (mg_pending_q),
    .test_enable (test_enable),
    .gated_clk   (mg_out_clk)
  );

  always_ff @(posedge ld_out_clk) begin
    ld_rd_data <= ld_rd_next;
  end

  always_ff @(posedge mg_out_clk) begin
    mg_rd_data <= mg_rd_next;
  end

endmodule
