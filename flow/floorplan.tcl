# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, rows and routing tracks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# One row is kept free at the south and north edges, where the M1 and M2
# rails would otherwise lie half outside the die
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
