# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set reports $results/reports
file mkdir $reports

# Extracted wires, as sign-off times them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 >  $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $reports/eco_before.txt

# Hold on the routed wires, then setup where the new cells cost it
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -skip_pin_swap -repair_tns 100

# Only new and resized cells move
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# The router keeps sound wires and routes the nets that changed
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 >  $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
report_tns -digits 1 >> $reports/eco_after.txt

save_stage 11_eco
