# ----------------------------------------------------------------------------
# pins.tcl
# Lane ports along the spine (north) edge
# ----------------------------------------------------------------------------

# Clock pin at the middle of the edge, where the top's tree branches in
place_pin -pin_name $clock_port -layer $pin_layer \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names $west_ports] \
    -region top:0-[format %.3f [expr {$middle - 1.0}]]
set_io_pin_constraint -pin_names [port_names $east_ports] \
    -region top:[format %.3f [expr {$middle + 1.0}]]-$die_width

place_pins \
    -hor_layers M4 \
    -ver_layers $pin_layer \
    -corner_avoidance 1.0 \
    -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:* \
    {*}[strap_windows top $die_width $m5_offset $m5_pitch $m5_width $m5_spacing]
