// ----------------------------------------------------------------------------
// lze_tb_apb.sv
// APB master for the register file
// ----------------------------------------------------------------------------

module lze_tb_apb
  import lze_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 200;

  int writes = 0;

  // a write started by the bench that runs on its own
  bit          post_busy    = 0;
  logic [11:0] post_address = '0;
  logic [31:0] post_value   = '0;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
  end

  // ==========================================================================
  // One transfer, setup phase from the next falling edge
  // ==========================================================================

  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] value,
                          output logic [31:0] data, output bit error, output int waits);
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? value : 32'h0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    data  = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    if (write)
      writes++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    int          waits;
    transfer(address, 1, value, data, error, waits);
    if (error)
      fail($sformatf("APB write of %h to %h gave pslverr", value, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    transfer(address, 0, 32'h0, data, error, waits);
    if (error)
      fail($sformatf("APB read of %h gave pslverr", address));
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("APB register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic post(input logic [11:0] address, input logic [31:0] value);
    post_address = address;
    post_value   = value;
    post_busy    = 1;
  endtask

  initial begin
    forever begin
      @(posedge pclk);
      if (post_busy) begin
        write(post_address, post_value);
        post_busy = 0;
      end
    end
  end

endmodule
