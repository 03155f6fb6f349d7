# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, repair on routed estimates, antennas
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_wire_rc -clock -layer $clock_wire_layer
set reports $results/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A level whose store channels overflow after hold repair may go on to the
# detailed router with that overflow reported (route_allow_congestion)
set congestion_args [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route \
    -congestion_report_file $reports/route_congestion.rpt \
    -verbose {*}$congestion_args

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/groute_before_repair.txt

# At the top, electrical repair on global routes also buffers every net over
# a lane for sharper edges, which no limit asks for (11,900 buffers, and the
# store channels overflowed); its limits were met at the tree already.
global_route -start_incremental
if {$route_repair_design} {
    repair_design
}
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_final.rpt

global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.txt
report_worst_slack -min -digits 1 >> $reports/groute_wns.txt
report_tns -digits 1 >> $reports/groute_wns.txt
report_design_area >> $reports/groute_wns.txt

save_stage 10_global_route
write_guides $results/10_global_route.guide
