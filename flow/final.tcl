# ----------------------------------------------------------------------------
# final.tcl
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set final $results/final
file mkdir $final

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

# Fill must leave the routing clean
detailed_route -check_only -output_drc $results/reports/final_drc.rpt

save_stage 12_final
write_def     $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_pg.v

# Parasitics after the database, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
