# ----------------------------------------------------------------------------
# abstract.tcl
# Lane abstract and timing view for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

# Every layer that the lane uses is closed over its whole area, so the top
# crosses a lane on M7 alone
write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $results/$design.lib
