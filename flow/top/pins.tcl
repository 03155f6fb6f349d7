# ----------------------------------------------------------------------------
# pins.tcl
# Top ports: clock at the SW corner, streams west, AXI north, APB and test south
# ----------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster $block_master]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set spine_low   [expr {$core_margin + $lane_height + 1.0}]
set spine_high  [expr {$die_height - $core_margin - $lane_height - 1.0}]
set store_low   [expr {$clock_strip + $lane_width}]
set store_high  [expr {$die_width - $lane_width}]

# Clock at the SW corner, in the strip that the trunk takes north
place_pin -pin_name clk -layer $pin_layer \
    -location [list [expr {$clock_strip / 2}] 0.0] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {rst_n}] \
    -region bottom:0-[format %.3f $clock_strip]
set_io_pin_constraint -pin_names [port_names {s_axis_* m_axis_*}] \
    -region left:[format %.3f $spine_low]-[format %.3f $spine_high]
set_io_pin_constraint -pin_names [port_names {m_axi_*}] \
    -region top:[format %.3f $store_low]-[format %.3f $store_high]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_* scan_* test_mode mbist_*}] \
    -region bottom:[format %.3f $store_low]-[format %.3f $store_high]

# Horizontal pins on M4 only, which carries no straps
place_pins \
    -hor_layers M4 \
    -ver_layers $pin_layer \
    -corner_avoidance 1.0 \
    -min_distance 2 -min_distance_in_tracks \
    -exclude right:* \
    {*}[strap_windows top $die_width $m5_offset $m5_pitch $m5_width $m5_spacing] \
    {*}[strap_windows bottom $die_width $m5_offset $m5_pitch $m5_width $m5_spacing]
