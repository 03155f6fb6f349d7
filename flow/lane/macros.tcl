# ----------------------------------------------------------------------------
# macros.tcl
# Lane SRAM placement: window pairs south, hash banks above
# ----------------------------------------------------------------------------

set window [instances_of $window_master]
set hash   [instances_of $hash_master]
if {[llength $window] != 4 || [llength $hash] != 4} {
    error "lane needs 4 window and 4 hash banks, found [llength $window] and [llength $hash]"
}

set bank_width    [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $window_master] getWidth]]}]
set window_height [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $window_master] getHeight]]}]

# Columns: west pair, comparator strip, east pair
set column_x [list \
    0.0 \
    [expr {$bank_width + $pin_channel}] \
    [expr {$die_width - 2 * $bank_width - $pin_channel}] \
    [expr {$die_width - $bank_width}]]
set column_orient {MY R0 MY R0}
set window_y $core_margin
set hash_y   [expr {$window_y + $window_height + $stack_gap}]

foreach bank {0 1 2 3} {
    put_sram [lindex $window $bank] [lindex $column_x $bank] $window_y [lindex $column_orient $bank]
    put_sram [lindex $hash $bank]   [lindex $column_x $bank] $hash_y [lindex $column_orient $bank]
}
