# ----------------------------------------------------------------------------
# pins.tcl
# Port placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# Port names that match a list of patterns
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

# Edge stretches closed to pins on a vertical layer that the grid's straps
# use: one window per strap pair, with 0.1 um of margin either side
proc strap_windows {edge length offset pitch width spacing} {
    set windows {}
    for {set x $offset} {$x < $length} {set x [expr {$x + $pitch}]} {
        set from [format %.3f [expr {$x - 0.1}]]
        set to   [format %.3f [expr {$x + 2 * $width + $spacing + 0.1}]]
        lappend windows -exclude $edge:$from-$to
    }
    return $windows
}

source $flow_dir/$level/pins.tcl

save_stage 3_pins
