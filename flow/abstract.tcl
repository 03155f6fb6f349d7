# ----------------------------------------------------------------------------
# abstract.tcl
# Lane abstract and timing view for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

# Every layer that the lane uses is closed over its whole area, so the top
# crosses a lane on M7 alone
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

set view [dict get {SS "" TT _typical FF _fast} $corner]
write_timing_model -library_name $design[string tolower _$corner] -cell_name $design \
    $results/$design$view.lib
