# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing, timing and final views of ECO eco1
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block   [ord::get_db_block]
set reports $results/reports
set final   $results/final
file mkdir $reports $final

# ============================================================================
# Routing of the nets that changed
# ============================================================================
set lists [open $results/eco1_placed.lists]
while {[gets $lists line] >= 0} {
    set eco1([lindex $line 0]) [lrange $line 1 end]
}
close $lists

foreach name $eco1(nets) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is missing" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

detailed_route \
    -output_drc $reports/eco1_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1
check_antennas -report_file $reports/eco1_antennas.rpt

# ============================================================================
# Timing on the extracted wires
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set registers {}
foreach name $eco1(new_cells) {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {[regexp {^SDF} [[[$load getInst] getMaster] getName]]} {
                lappend registers [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == D"]
            }
        }
    }
}
report_checks -to $registers -path_delay max -corner SS -group_path_count 100 -format end -digits 1 > $reports/eco1_routed.txt
report_checks -to $registers -path_delay min -corner FF -group_path_count 100 -format end -digits 1 >> $reports/eco1_routed.txt
report_worst_slack -max -digits 1 >> $reports/eco1_routed.txt
report_worst_slack -min -digits 1 >> $reports/eco1_routed.txt

# The changed registers must keep the flow's margins
set setup [get_property [lindex [find_timing_paths -to $registers -path_delay max -sort_by_slack] 0] slack]
set hold  [get_property [lindex [find_timing_paths -to $registers -path_delay min -sort_by_slack] 0] slack]
puts "eco: changed registers, setup slack $setup, hold slack $hold"
if {$setup < $eco_setup_margin || $hold < 0} {
    error "eco: the changed registers miss timing (setup $setup, hold $hold)"
}

save_stage eco1_routed

# ============================================================================
# Final database and views
# ============================================================================
global_connect
check_supply_pins
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco1_final_drc.rpt

save_stage 12_final
write_def     $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_pg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
