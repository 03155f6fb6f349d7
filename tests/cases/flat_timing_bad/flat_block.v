// ----------------------------------------------------------------------------
// flat_block.v
// Block with a slow path and a late clock branch
// ----------------------------------------------------------------------------
module flat_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire d0, d1, d2, d3, d4, d5, d6, d7, d8, d9, d10, d11, d12, d13, d14, d15, d16, d17, d18, d19, d20, d21, d22, d23, d24, d25, d26, d27, d28, d29, d30, c0, c1, c2, c3, c4, c5, c6, c7, c8, q_end;
  INVx2_ASAP7_75t_R slow0 (.A(d0), .Y(d1));
  INVx2_ASAP7_75t_R slow1 (.A(d1), .Y(d2));
  INVx2_ASAP7_75t_R slow2 (.A(d2), .Y(d3));
  INVx2_ASAP7_75t_R slow3 (.A(d3), .Y(d4));
  INVx2_ASAP7_75t_R slow4 (.A(d4), .Y(d5));
  INVx2_ASAP7_75t_R slow5 (.A(d5), .Y(d6));
  INVx2_ASAP7_75t_R slow6 (.A(d6), .Y(d7));
  INVx2_ASAP7_75t_R slow7 (.A(d7), .Y(d8));
  INVx2_ASAP7_75t_R slow8 (.A(d8), .Y(d9));
  INVx2_ASAP7_75t_R slow9 (.A(d9), .Y(d10));
  INVx2_ASAP7_75t_R slow10 (.A(d10), .Y(d11));
  INVx2_ASAP7_75t_R slow11 (.A(d11), .Y(d12));
  INVx2_ASAP7_75t_R slow12 (.A(d12), .Y(d13));
  INVx2_ASAP7_75t_R slow13 (.A(d13), .Y(d14));
  INVx2_ASAP7_75t_R slow14 (.A(d14), .Y(d15));
  INVx2_ASAP7_75t_R slow15 (.A(d15), .Y(d16));
  INVx2_ASAP7_75t_R slow16 (.A(d16), .Y(d17));
  INVx2_ASAP7_75t_R slow17 (.A(d17), .Y(d18));
  INVx2_ASAP7_75t_R slow18 (.A(d18), .Y(d19));
  INVx2_ASAP7_75t_R slow19 (.A(d19), .Y(d20));
  INVx2_ASAP7_75t_R slow20 (.A(d20), .Y(d21));
  INVx2_ASAP7_75t_R slow21 (.A(d21), .Y(d22));
  INVx2_ASAP7_75t_R slow22 (.A(d22), .Y(d23));
  INVx2_ASAP7_75t_R slow23 (.A(d23), .Y(d24));
  INVx2_ASAP7_75t_R slow24 (.A(d24), .Y(d25));
  INVx2_ASAP7_75t_R slow25 (.A(d25), .Y(d26));
  INVx2_ASAP7_75t_R slow26 (.A(d26), .Y(d27));
  INVx2_ASAP7_75t_R slow27 (.A(d27), .Y(d28));
  INVx2_ASAP7_75t_R slow28 (.A(d28), .Y(d29));
  INVx2_ASAP7_75t_R slow29 (.A(d29), .Y(d30));
  BUFx2_ASAP7_75t_R late0 (.A(c0), .Y(c1));
  BUFx2_ASAP7_75t_R late1 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R late2 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R late3 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R late4 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R late5 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R late6 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R late7 (.A(c7), .Y(c8));
  assign c0 = clk;
  SDFHx1_ASAP7_75t_R start (.CLK(clk), .D(data_in), .SE(1'b0), .SI(1'b0), .QN(d0));
  SDFHx1_ASAP7_75t_R finish (.CLK(c8), .D(d30), .SE(1'b0), .SI(1'b0), .QN(q_end));
  BUFx2_ASAP7_75t_R out (.A(q_end), .Y(data_out));
endmodule
