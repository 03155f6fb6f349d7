# ----------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# scan_en and the chain ends reach every flip-flop, so they get buffer trees
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supplies
global_connect
check_supply_pins

# Every end timed, every register clocked, no loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks]} {
    error "detail_place: the timing setup is incomplete (see above)"
}

save_stage 8_detail_place
