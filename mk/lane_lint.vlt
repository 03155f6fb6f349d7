// ----------------------------------------------------------------------------
// lane_lint.vlt
// Lint waivers for the lane RTL
// ----------------------------------------------------------------------------

`verilator_config

// Scan inputs reach the flip-flops only when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/lze_lane.sv" -match "*'scan_in'*"
