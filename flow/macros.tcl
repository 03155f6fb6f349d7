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

# Snap an origin so that the macro's M4 pins land on M4 tracks (12 nm plus
# steps of 48 nm). The pins sit on that grid from the macro's own origin, and
# a flip in y puts them 24 nm off it.
proc snap_y {y orient} {
    set shift [expr {$orient in {MX R180} ? 0.024 : 0.0}]
    return [format %.3f [expr {round(($y - $shift) / 0.048) * 0.048 + $shift}]]
}

proc snap_x {x} {
    return [format %.3f [expr {round($x / 0.108) * 0.108}]]
}

# Place on the grids above, stepping back inside the die where snapping
# would push a macro over its edge
proc put_macro {name x y orient} {
    set inst   [[ord::get_db_block] findInst $name]
    set width  [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    set height [expr {[ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    set x [snap_x $x]
    set y [snap_y $y $orient]
    if {$x + $width > $::die_width} { set x [format %.3f [expr {$x - 0.108}]] }
    if {$y + $height > $::die_height} { set y [format %.3f [expr {$y - 0.048}]] }
    place_macro -macro_name $name -orientation $orient -exact -location [list $x $y]
    $inst setPlacementStatus FIRM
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
