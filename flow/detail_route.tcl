# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed route to zero violations
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set reports $results/reports
file mkdir $reports

# Guides of the global-route stage
read_guides $results/10_global_route.guide

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $reports/route_antennas.rpt

save_stage 11_detail_route
