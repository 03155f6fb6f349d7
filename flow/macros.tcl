# ----------------------------------------------------------------------------
# macros.tcl
# Macro placement, row cuts and well taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# Instances of one master, in bank order
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place a macro with its origin on a grid, stepping back inside the core where
# snapping would push it over the edge
proc put_macro {name x y orient x_grid y_grid y_shift} {
    set inst   [[ord::get_db_block] findInst $name]
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {round($x / $x_grid) * $x_grid}]
    set y [expr {round(($y - $y_shift) / $y_grid) * $y_grid + $y_shift}]
    if {$x + $width > $::die_width + 1e-6} { set x [expr {$x - $x_grid}] }
    if {$y < $::core_margin - 1e-6} { set y [expr {$y + $y_grid}] }
    if {$y + $height > $::die_height - $::core_margin + 1e-6} { set y [expr {$y - $y_grid}] }
    place_macro -macro_name $name -orientation $orient -exact \
        -location [list [format %.3f $x] [format %.3f $y]]
    $inst setPlacementStatus FIRM
}

# SRAM pins sit on M4 at 12 nm plus steps of 48 nm from the macro's origin,
# which puts them on M4 tracks for an origin on that grid; a flip in y moves
# them 24 nm off it
proc put_sram {name x y orient} {
    set shift [expr {$orient in {MX R180} ? 0.024 : 0.0}]
    put_macro $name $x $y $orient 0.108 0.048 $shift
}

# Hardened blocks keep their rows and M5 pin tracks in step with the top's
proc put_block {name x y orient} {
    put_macro $name $x $y $orient 0.432 0.270 0.0
}

source $flow_dir/$level/macros.tcl

# ----------------------------------------------------------------------------
# Row cuts and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 2_macros
