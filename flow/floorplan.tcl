# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, rows and routing tracks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
