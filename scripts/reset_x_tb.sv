// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset, four-state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb #(
  parameter int LANES = 4
);

  localparam real CLK_NS   = 0.909;
  localparam real PCLK_NS  = 10.0;
  localparam int  RESET_NS = 100;
  localparam int  RUN_NS   = 2000;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic [127:0]  s_axis_tdata = '0;
  logic [15:0]   s_axis_tkeep = '0;
  logic          s_axis_tlast = 1'b0;
  logic [15:0]   s_axis_tuser = '0;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic [127:0]  m_axis_tdata;
  logic [15:0]   m_axis_tkeep;
  logic          m_axis_tlast;
  logic [15:0]   m_axis_tuser;
  logic          m_axi_arvalid;
  logic          m_axi_arready = 1'b0;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid = 1'b0;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata = '0;
  logic [1:0]    m_axi_rresp = '0;
  logic          m_axi_rlast = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;
  logic          mbist_en = 1'b0;
  logic          mbist_done;
  logic          mbist_fail;

  koel_lze dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  // Control outputs of the top
  localparam int TOP_CONTROLS = 9;
  logic [TOP_CONTROLS-1:0] top_controls;
  assign top_controls = {apb_pready, apb_pslverr, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                         m_axi_arvalid, m_axi_rready, mbist_done, mbist_fail};
  string top_names [TOP_CONTROLS] = '{"apb_pready", "apb_pslverr", "s_axis_tready", "m_axis_tvalid",
                                     "m_axis_tlast", "m_axi_arvalid", "m_axi_rready", "mbist_done",
                                     "mbist_fail"};

  // Control outputs of every lane
  localparam int LANE_CONTROLS = 7;
  string lane_names [LANE_CONTROLS] = '{"ld_credit", "rec_ready", "tok_valid", "tok_two", "tok_last",
                                       "mbist_done", "mbist_fail"};
  logic [LANE_CONTROLS-1:0] lane_controls [LANES > 0 ? LANES : 1];
  if (LANES > 0) begin : g_lanes
    assign lane_controls[0] = {dut.u_lane0.ld_credit, dut.u_lane0.rec_ready, dut.u_lane0.tok_valid,
                               dut.u_lane0.tok_two, dut.u_lane0.tok_last, dut.u_lane0.mbist_done,
                               dut.u_lane0.mbist_fail};
    assign lane_controls[1] = {dut.u_lane1.ld_credit, dut.u_lane1.rec_ready, dut.u_lane1.tok_valid,
                               dut.u_lane1.tok_two, dut.u_lane1.tok_last, dut.u_lane1.mbist_done,
                               dut.u_lane1.mbist_fail};
    assign lane_controls[2] = {dut.u_lane2.ld_credit, dut.u_lane2.rec_ready, dut.u_lane2.tok_valid,
                               dut.u_lane2.tok_two, dut.u_lane2.tok_last, dut.u_lane2.mbist_done,
                               dut.u_lane2.mbist_fail};
    assign lane_controls[3] = {dut.u_lane3.ld_credit, dut.u_lane3.rec_ready, dut.u_lane3.tok_valid,
                               dut.u_lane3.tok_two, dut.u_lane3.tok_last, dut.u_lane3.mbist_done,
                               dut.u_lane3.mbist_fail};
  end else begin : g_no_lanes
    assign lane_controls[0] = '0;
  end

  int unknown_top [TOP_CONTROLS];
  int unknown_lane [LANES > 0 ? LANES : 1][LANE_CONTROLS];
  int samples;

  // Sample on both clocks' falling edges, from the end of the reset pulse on.
  // Both resets are held long enough for the synchronizers and every
  // synchronous reset to act before sampling starts.
  task automatic sample();
    samples++;
    for (int i = 0; i < TOP_CONTROLS; i++) begin
      if ($isunknown(top_controls[TOP_CONTROLS-1-i]))
        unknown_top[i]++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < LANE_CONTROLS; i++) begin
        if ($isunknown(lane_controls[lane][LANE_CONTROLS-1-i]))
          unknown_lane[lane][i]++;
      end
    end
  endtask

  bit sampling = 1'b0;
  always @(negedge clk) if (sampling) sample();
  always @(negedge pclk) if (sampling) sample();

  initial begin
    #(RESET_NS);
    sampling = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    #(RUN_NS);
    sampling = 1'b0;

    for (int i = 0; i < TOP_CONTROLS; i++) begin
      if (unknown_top[i] > 0)
        $display("unknown: %s in %0d of %0d samples", top_names[i], unknown_top[i], samples);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < LANE_CONTROLS; i++) begin
        if (unknown_lane[lane][i] > 0)
          $display("unknown: u_lane%0d.%s in %0d of %0d samples", lane, lane_names[i],
                   unknown_lane[lane][i], samples);
      end
    end
    $display("checked %0d top and %0d lane control outputs over %0d samples",
             TOP_CONTROLS, LANES * LANE_CONTROLS, samples);
    if (unknown_top.sum() == 0 && unknown_lane.sum() with (item.sum()) == 0)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL");
    $finish;
  end

endmodule
