// ----------------------------------------------------------------------------
// scan_case.v
// Two short chains, one with a flip-flop held out of shift
// ----------------------------------------------------------------------------
module scan_case (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a1, a2, a3, b1, b2, b3;

  // Chain 0 shifts
  SDFHx1_ASAP7_75t_R a_first (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
  SDFHx1_ASAP7_75t_R a_middle (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_R a_last (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(a2), .QN(a3));
  BUFx2_ASAP7_75t_R a_out (.A(a3), .Y(scan_out[0]));

  // Deliberate fault: the middle flip-flop of chain 1 never selects its scan input
  SDFHx1_ASAP7_75t_R b_first (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  SDFHx1_ASAP7_75t_R b_middle (.CLK(clk), .D(1'b1), .SE(1'b0), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_R b_last (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(b2), .QN(b3));
  INVx2_ASAP7_75t_L b_out (.A(b3), .Y(scan_out[1]));
endmodule
