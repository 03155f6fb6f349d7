# ----------------------------------------------------------------------------
# koel_lze.sdc
# Top-level constraints, by mode
# ----------------------------------------------------------------------------

# Mode: func, shift or bist for sign-off. flow leaves the test controls free
# for placement and repair, and views is flow without port drivers.
if {![info exists ::LZE_MODE]} {
    set ::LZE_MODE [expr {[info exists ::env(LZE_MODE)] ? $::env(LZE_MODE) : "func"}]
}
set mode $::LZE_MODE
if {$mode ni {func shift bist flow views}} {
    error "koel_lze.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clocks
# ============================================================================
set core_period [expr {$mode eq "shift" ? 10000.0 : 909.0}]
set apb_period  10000.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# The layout flow's repair sessions add a guard of their own to the hold
# uncertainty (::hold_guard), derived in the specification's section on hold
# margins. Sign-off and the hand-off constraints set none.
set repair_guard [expr {[info exists ::hold_guard] ? $::hold_guard : 0.0}]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  [expr {8 + $repair_guard}] [get_clocks clk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold  [expr {8 + $repair_guard}] [get_clocks pclk]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The store SRAMs have a typical view only, so they take 10%.
set sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# Test controls
# ============================================================================
# Scan enable, test mode and BIST enable are static within a mode, so each
# is held at its mode's value. Placement and the timing views leave them free.
if {$mode ni {flow views}} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
    set_case_analysis [expr {$mode eq "bist"}]  [get_ports mbist_en]
}

# ============================================================================
# Port drive and load
# ============================================================================
if {$mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ============================================================================
# Ingress and egress streams (clk)
# ============================================================================
set stream_in  [get_ports {s_axis_tvalid s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tuser}]

set_input_delay  -max 410 {*}$core $stream_in
set_input_delay  -min 0   {*}$core $stream_in
set_output_delay -max 410 {*}$core $stream_out
set_output_delay -min 0   {*}$core $stream_out

# ============================================================================
# AXI4 image fetch (clk)
# ============================================================================
set fetch_in  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata m_axi_rresp m_axi_rlast}]
set fetch_out [get_ports {m_axi_arvalid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_rready}]

set_input_delay  -max 455 {*}$core $fetch_in
set_input_delay  -min 0   {*}$core $fetch_in
set_output_delay -max 455 {*}$core $fetch_out
set_output_delay -min 0   {*}$core $fetch_out

# ============================================================================
# APB (pclk)
# ============================================================================
set apb_in  [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  -max 5000 {*}$apb $apb_in
set_input_delay  -min 0    {*}$apb $apb_in
set_output_delay -max 5000 {*}$apb $apb_out
set_output_delay -min 0    {*}$apb $apb_out

# ============================================================================
# Scan and BIST ports
# ============================================================================
# Chains 0 to 18 shift on clk and chain 19 on pclk. The tester's part is 30%
# of the period, which leaves the rest for the wire from the south edge to
# the lanes and the lanes' own share.
set core_test_in  {}
set core_test_out [get_ports {mbist_done mbist_fail}]
for {set chain 0} {$chain < 19} {incr chain} {
    set core_test_in  [concat $core_test_in  [get_ports "scan_in\[$chain\]"]]
    set core_test_out [concat $core_test_out [get_ports "scan_out\[$chain\]"]]
}
set apb_test_in  [get_ports {scan_in[19]}]
set apb_test_out [get_ports {scan_out[19]}]

set core_test_part [expr {0.30 * $core_period}]
set apb_test_part  [expr {0.30 * $apb_period}]

set_input_delay  -max $core_test_part {*}$core $core_test_in
set_input_delay  -min 0               {*}$core $core_test_in
set_output_delay -max $core_test_part {*}$core $core_test_out
set_output_delay -min 0               {*}$core $core_test_out
set_input_delay  -max $apb_test_part  {*}$apb  $apb_test_in
set_input_delay  -min 0               {*}$apb  $apb_test_in
set_output_delay -max $apb_test_part  {*}$apb  $apb_test_out
set_output_delay -min 0               {*}$apb  $apb_test_out

# The test controls are static in every signed-off mode. Placement times
# them from the clock edge, so that their trees are repaired for hold but
# do not compete with the data paths for the period.
if {$mode in {flow views}} {
    set test_controls [get_ports {scan_en test_mode mbist_en}]
    set_input_delay -max 0 {*}$core $test_controls
    set_input_delay -min 0 {*}$core $test_controls
}

# ============================================================================
# Raw resets
# ============================================================================
# rst_n and presetn are asynchronous at the pins and reach only their
# two-stage synchronizers and, for rst_n, the gates that hold arvalid and
# both stream handshakes low. Each is bounded at one core period, less the
# output budget where it reaches a port, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]   $core_period
set_false_path -hold                -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $core_period
set_false_path -hold                -from [get_ports presetn]

# ============================================================================
# APB and core crossings
# ============================================================================
# The request/acknowledge handshakes carry held data, which must settle
# before the request clears its two-stage synchronizer. Each direction is
# bounded at one core period, without clock latency, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] $core_period
set_false_path -hold                -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                -from [get_clocks clk]  -to [get_clocks pclk]
