# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

global_placement \
    -density $place_density \
    -pad_left 1 -pad_right 1 \
    -timing_driven \
    -routability_driven \
    -skip_io

save_stage 6_global_place
