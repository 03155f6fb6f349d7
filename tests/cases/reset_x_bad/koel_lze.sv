// ----------------------------------------------------------------------------
// koel_lze.sv
// Stand-in top whose egress valid register has no reset
// ----------------------------------------------------------------------------

module koel_lze (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [127:0]  s_axis_tdata,
  input  logic [15:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic [15:0]   s_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [15:0]   m_axis_tuser,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail
);

  logic egress_valid;

  // Deliberate fault: the valid register holds its power-up value
  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      egress_valid <= egress_valid;
    end
  end

  assign m_axis_tvalid = egress_valid & rst_n;
  assign m_axis_tdata  = '0;
  assign m_axis_tkeep  = '0;
  assign m_axis_tlast  = 1'b0;
  assign m_axis_tuser  = '0;
  assign s_axis_tready = 1'b0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_araddr  = '0;
  assign m_axi_arlen   = 8'd15;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_rready  = 1'b0;
  assign apb_prdata    = '0;
  assign apb_pready    = 1'b1;
  assign apb_pslverr   = 1'b0;
  assign scan_out      = '0;
  assign mbist_done    = 1'b0;
  assign mbist_fail    = 1'b0;

endmodule
