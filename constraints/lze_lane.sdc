# ----------------------------------------------------------------------------
# lze_lane.sdc
# Lane partition constraints, by mode
# ----------------------------------------------------------------------------

# Mode: func, shift or bist for sign-off. flow leaves the test controls free
# for placement and repair, and views is flow without port drivers, for the
# timing views that the top reads.
if {![info exists ::LZE_MODE]} {
    set ::LZE_MODE [expr {[info exists ::env(LZE_MODE)] ? $::env(LZE_MODE) : "func"}]
}
set mode $::LZE_MODE
if {$mode ni {func shift bist flow views}} {
    error "lze_lane.sdc: unknown mode '$mode'"
}

# ============================================================================
# Core clock
# ============================================================================
set core_period [expr {$mode eq "shift" ? 10000.0 : 909.0}]

# The layout flow's repair sessions add a guard of their own to the hold
# uncertainty (::hold_guard), derived in the specification's section on hold
# margins. Sign-off and the timing views set none.
set repair_guard [expr {[info exists ::hold_guard] ? $::hold_guard : 0.0}]

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  [expr {8 + $repair_guard}] [get_clocks clk]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The window and hash SRAMs have a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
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

# ============================================================================
# Spine ports
# ============================================================================
# The spine takes 60% of the period for its register, up to 330 um of
# repeated wire to the farthest lane pin, and skew. A lane port therefore
# keeps 40%, less the setup uncertainty, for the path between its pin and
# its register at the lane edge.
source /opt/signoff/sdc.tcl
set core       [at_mean_arrival clk]
set spine_part [expr {0.60 * $core_period}]

set reset_in   [get_ports rst_n]
set load_in    [get_ports {ld_valid ld_first ld_last ld_data}]
set load_out   [get_ports ld_credit]
set record_in  [get_ports {rec_valid rec_data rec_bytes rec_last}]
set record_out [get_ports rec_ready]
set token_in   [get_ports tok_ready]
set token_out  [get_ports {tok_valid tok_data tok_two tok_last}]

foreach ports [list $reset_in $load_in $record_in $token_in] {
    set_input_delay -max $spine_part {*}$core $ports
    set_input_delay -min 0           {*}$core $ports
}
foreach ports [list $load_out $record_out $token_out] {
    set_output_delay -max $spine_part {*}$core $ports
    set_output_delay -min 0           {*}$core $ports
}

# ============================================================================
# Scan and BIST ports
# ============================================================================
set test_in  [get_ports scan_in]
set test_out [get_ports {scan_out mbist_done mbist_fail}]

set_input_delay  -max $spine_part {*}$core $test_in
set_input_delay  -min 0           {*}$core $test_in
set_output_delay -max $spine_part {*}$core $test_out
set_output_delay -min 0           {*}$core $test_out

# The test controls are static in every signed-off mode. Placement times
# them from the clock edge, so that their trees are repaired for hold but
# do not compete with the data paths for the period.
if {$mode in {flow views}} {
    set test_controls [get_ports {scan_en test_mode mbist_en}]
    set_input_delay -max 0 {*}$core $test_controls
    set_input_delay -min 0 {*}$core $test_controls
}
