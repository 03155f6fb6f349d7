// ----------------------------------------------------------------------------
// lze_model_fault_pkg.sv
// Stuck-at fault selection for the SRAM models
// ----------------------------------------------------------------------------

package lze_model_fault_pkg;

  // Word and bit that a planted fault holds at one
  localparam int FAULT_ADDRESS = 90;
  localparam int FAULT_BIT     = 3;

  string owner = "";

  function automatic bit contains(string path, string fragment);
    int length;
    length = fragment.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == fragment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // +mbist_fault=FRAGMENT plants the fault in the instance whose path holds
  // FRAGMENT; a bare +mbist_fault plants it in the first model that asks.
  function automatic bit selected(string path);
    string fragment;
    if ($value$plusargs("mbist_fault=%s", fragment)) begin
      return contains(path, fragment);
    end
    if ($test$plusargs("mbist_fault") && owner == "") begin
      owner = path;
      return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
