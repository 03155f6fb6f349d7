# ----------------------------------------------------------------------------
# macros.tcl
# Lanes in the corners, store SRAMs between them
# ----------------------------------------------------------------------------

set lanes [instances_of $block_master]
set srams [instances_of $store_master]
if {[llength $lanes] != 4 || [llength $srams] != 12} {
    error "top needs 4 lanes and 12 store SRAMs, found [llength $lanes] and [llength $srams]"
}

set lane_master  [[ord::get_db] findMaster $block_master]
set lane_width   [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height  [ord::dbu_to_microns [$lane_master getHeight]]
set sram_master  [[ord::get_db] findMaster $store_master]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lanes 0 and 2 south in R0, lanes 1 and 3 north in MX, all with their ports
# on the spine. The east lanes sit flush with the east edge.
set west_x  $clock_strip
set east_x  [expr {$die_width - $lane_width}]
set south_y $core_margin
set north_y [expr {$die_height - $core_margin - $lane_height}]
put_block [lindex $lanes 0] $west_x $south_y R0
put_block [lindex $lanes 1] $west_x $north_y MX
put_block [lindex $lanes 2] $east_x $south_y R0
put_block [lindex $lanes 3] $east_x $north_y MX

# ----------------------------------------------------------------------------
# Store
# ----------------------------------------------------------------------------
# Slot s is SRAMs 3s to 3s+2, one row of three. Slots 0 and 1 are south of the
# spine, 2 and 3 north, slots 1 and 2 on the spine. Column A faces east into
# the first gap, B west into it, and C west into the second gap. North rows are
# flipped in y, so every SRAM's clock pin is at the end nearer the spine.
set store_west [expr {$west_x + $lane_width + $lane_channel}]
set store_east [expr {$east_x - $lane_channel}]
set gap [expr {($store_east - $store_west - 3 * $sram_width) / 2}]
set column_x [list $store_west \
    [expr {$store_west + $sram_width + $gap}] \
    [expr {$store_west + 2 * ($sram_width + $gap)}]]
set row_y [list $south_y \
    [expr {$south_y + $lane_height - $sram_height}] \
    $north_y \
    [expr {$north_y + $lane_height - $sram_height}]]
set south_orient {MY R0 R0}
set north_orient {R180 MX MX}

for {set row 0} {$row < 4} {incr row} {
    set orients [expr {$row < 2 ? $south_orient : $north_orient}]
    for {set column 0} {$column < 3} {incr column} {
        put_sram [lindex $srams [expr {3 * $row + $column}]] \
            [lindex $column_x $column] [lindex $row_y $row] [lindex $orients $column]
    }
}

# ----------------------------------------------------------------------------
# Strips kept for the clock trunk and repeaters
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the west clock strip and the
# plain channels beside the lanes; the tree builder and repair may still put
# buffers there.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
}

set top_y [expr {$die_height - $core_margin}]
soft_blockage 0.0 $core_margin $west_x $top_y
foreach y [list $south_y $north_y] {
    set y2 [expr {$y + $lane_height}]
    soft_blockage [expr {$west_x + $lane_width}] $y $store_west $y2
    soft_blockage $store_east $y $east_x $y2
}
