# ----------------------------------------------------------------------------
# abstract.tcl
# Lane abstract and timing view for the top
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# Extracted wires of the routed lane; a placed lane falls back on estimates
set spef $results/final/$design.spef
if {[file exists $spef] && [string match *final* $::env(IN_DB)]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Every layer that the lane uses is closed over its whole area, so the top
# crosses a lane on M7 alone
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

set view [dict get {SS "" TT _typical FF _fast} $corner]
write_timing_model -library_name $design[string tolower _$corner] -cell_name $design \
    $results/$design$view.lib
