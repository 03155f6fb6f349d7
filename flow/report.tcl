# ----------------------------------------------------------------------------
# report.tcl
# Timing, area and congestion after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set reports $results/reports
file mkdir $reports

estimate_parasitics -placement
report_worst_slack -max -digits 1                  > $reports/place_wns.txt
report_wns -digits 1                               >> $reports/place_wns.txt
report_tns -digits 1                               >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area                                 > $reports/place_area.txt
report_cell_usage -verbose                         > $reports/place_cells.txt

# Congestion from a first global route
global_route -verbose -congestion_report_file $reports/congestion.rpt -allow_congestion
report_wire_length -net * -global_route -summary   > $reports/place_wirelength.txt
