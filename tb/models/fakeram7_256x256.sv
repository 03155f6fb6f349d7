// ----------------------------------------------------------------------------
// fakeram7_256x256.sv
// Simulation model of the 256-bit SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  logic         faulty;

  initial begin
    faulty = lze_model_fault_pkg::selected($sformatf("%m"));
    if (faulty) begin
      $display("%m: stuck-at-1 planted at word %0d bit %0d",
               lze_model_fault_pkg::FAULT_ADDRESS, lze_model_fault_pkg::FAULT_BIT);
    end
  end

  function automatic logic [255:0] apply_fault(logic [7:0] word_address, logic [255:0] word_data);
    logic [255:0] result;
    result = word_data;
    if (faulty && word_address == 8'(lze_model_fault_pkg::FAULT_ADDRESS)) begin
      result[lze_model_fault_pkg::FAULT_BIT] = 1'b1;
    end
    return result;
  endfunction

  // A write leaves the output unknown, because the macro returns nothing
  // worth using on a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= apply_fault(addr_in, wd_in);
        rd_out          <= 'x;
      end else begin
        rd_out <= apply_fault(addr_in, memory[addr_in]);
      end
    end
  end

endmodule
