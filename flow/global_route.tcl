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
global_route \
    -congestion_report_file $reports/route_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/groute_before_repair.txt

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
