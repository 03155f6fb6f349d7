// ----------------------------------------------------------------------------
// flat_case.v
// Top with two copies of the bad block
// ----------------------------------------------------------------------------
module flat_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output [1:0] data_out;
  wire clk_buffered;
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_buffered));
  flat_block u_block0 (.clk(clk_buffered), .data_in(data_in), .data_out(data_out[0]));
  flat_block u_block1 (.clk(clk_buffered), .data_in(data_in), .data_out(data_out[1]));
endmodule
