# ----------------------------------------------------------------------------
# scan.tcl
# Scan chain queries and stitching
# ----------------------------------------------------------------------------

# The output pin that drives a net, or a port name for a net driven by an input
proc net_driver {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [list pin $pin]
        }
    }
    return {}
}

# Clock port of a flip-flop: back from its clock pin through buffers,
# inverters and clock gates
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {[lindex $driver 0] eq "port"} { return [lindex $driver 1] }
        if {$driver eq ""} { return "" }
        set cell [[lindex $driver 1] getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set pin [$cell findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flip-flops by clock domain, into ::domain_of and ::flops_of
proc find_domains {} {
    set ::domain_of [dict create]
    set ::flops_of  [dict create]
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
        set root [clock_root $inst]
        if {$root eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict set ::domain_of $inst $root
        dict lappend ::flops_of $root $inst
    }
    foreach root [dict keys $::flops_of] {
        if {![dict exists $::scan_chains $root]} {
            error "scan: [llength [dict get $::flops_of $root]] flip-flops on $root, which has no chains"
        }
    }
}

# The driver of a net behind the buffers and inverters that repair put in
proc source_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "pin"} { return $driver }
        set cell [[lindex $driver 1] getInst]
        if {![regexp {^(BUF|INV)x} [[$cell getMaster] getName]]} { return $driver }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

# A synchronizer's first stage: its D comes from an asynchronous input or
# from a flip-flop of another domain. No chain may end on one, because its
# output is the crossing's unsettled value.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [source_driver $net]
    if {[lindex $driver 0] eq "port"} {
        return [expr {[lindex $driver 1] in $::async_inputs}]
    }
    if {$driver eq ""} { return 0 }
    set source [[lindex $driver 1] getInst]
    if {![dict exists $::domain_of $source]} { return 0 }
    return [expr {[dict get $::domain_of $source] ne [dict get $::domain_of $inst]}]
}

proc place_x {inst} { return [lindex [$inst getLocation] 0] }
proc place_y {inst} { return [lindex [$inst getLocation] 1] }

proc compare_keys {a b} {
    foreach i {0 1} {
        set d [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc net_of_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# The RTL ties each scan output low: the tie cell goes with its old net
proc take_port {name net} {
    set port [$::block findBTerm $name]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set loads 0
        set ties {}
        foreach pin [$old getITerms] {
            if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
                lappend ties [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

# No chain ends on a first stage: the last one that is not moves to the end
proc end_off_first_stage {chain name} {
    set end [expr {[llength $chain] - 1}]
    for {set i $end} {$i >= 0 && [first_stage [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0} { error "scan: chain $name holds only first stages" }
    if {$i != $end} {
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
    return $chain
}

proc stitch_chain {scan_in scan_out chain} {
    set previous [net_of_port $scan_in]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    take_port $scan_out $previous
}

proc report_chains {file chains_found} {
    set report [open $file w]
    foreach {scan_in scan_out root chain} $chains_found {
        puts $report "chain $scan_in $scan_out $root [llength $chain]"
        foreach inst $chain {
            puts $report "  [$inst getName]"
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Order by clock leaf, after the tree
# ----------------------------------------------------------------------------
# Scan inputs and chain outputs are taken off, and the buffers that then
# drive nothing are removed
proc unstitch {flops chains} {
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    foreach pair $chains {
        set port [$::block findBTerm [lindex $pair 1]]
        if {[$port getNet] ne "NULL"} { $port disconnect }
    }
    set removed 0
    while 1 {
        set found {}
        foreach inst [$::block getInsts] {
            if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} { continue }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                lappend found $inst
            } elseif {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0 \
                    && [llength [$net getITerms]] == 1} {
                lappend found $inst
            }
        }
        if {[llength $found] == 0} { break }
        foreach inst $found {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    return $removed
}

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flip-flops of one leaf, each next the nearest to the last
proc nearest_path {flops from} {
    set order {}
    set left $flops
    while {[llength $left] > 0} {
        set best 0
        set best_distance 1e18
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance [[lindex $left $i] getLocation] $from]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set from [$inst getLocation]
        set left [lreplace $left $best $best]
    }
    return $order
}

# One chain's flip-flops, leaf by leaf. The chain runs away from its port
# through the west half of its leaves and back through the east half, in
# bands of band_height. Inside a band the leaves follow one another from the
# latest clock arrival to the earliest, so that a connection between leaves
# is captured no later than it is launched and needs no hold buffer. Only
# the first connection of each band can be captured later.
proc leaf_order {flops port_xy band_height} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set items {}
    dict for {net members} $leaves {
        set xs [lmap inst $members { place_x $inst }]
        set ys [lmap inst $members { place_y $inst }]
        set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        lappend items [list $cx $cy [clock_arrival [lindex $members 0]] $members]
    }
    set items [lsort -real -index 0 $items]
    set half [expr {([llength $items] + 1) / 2}]
    set band [ord::microns_to_dbu $band_height]
    set port_y [lindex $port_xy 1]
    set keyed {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        set item [lindex $items $i]
        lassign $item cx cy arrival
        set distance_band [expr {int(abs($cy - $port_y) / $band)}]
        set band_key [expr {$i < $half ? $distance_band : 1000 - $distance_band}]
        lappend keyed [list $band_key [expr {-$arrival}] $item]
    }
    set order {}
    set from $port_xy
    foreach entry [lsort -command compare_bands $keyed] {
        set part [nearest_path [lindex $entry 2 3] $from]
        set from [[lindex $part end] getLocation]
        lappend order {*}$part
    }
    return $order
}

proc compare_bands {a b} {
    if {[lindex $a 0] != [lindex $b 0]} {
        return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
    }
    if {[lindex $a 1] != [lindex $b 1]} {
        return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
    }
    return 0
}

proc port_xy {name} {
    set port [$::block findBTerm $name]
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Connections between leaves of a chain, and those captured later than
# launched, by more than a picosecond
proc leaf_crossings {chain} {
    set crossings 0
    set later 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set launch [lindex $chain [expr {$i - 1}]]
        set capture [lindex $chain $i]
        if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} { continue }
        incr crossings
        if {[clock_arrival $capture] > [clock_arrival $launch] + 1.0} { incr later }
    }
    list $crossings $later
}

# Every chain of every domain again, leaf by leaf. Each chain keeps its
# ports and an equal share of its domain's flip-flops, which are taken in
# order of their leaf's position across the die, so that a leaf is split
# between two chains only at a share's edge.
proc order_chains_by_leaf {band_height report_file} {
    set chains_found {}
    foreach {root chains} $::scan_chains {
        set flops [dict get $::flops_of $root]
        set removed [unstitch $flops $chains]
        puts "scan_order: $root unstitched, $removed buffers left without loads removed"

        set centre [dict create]
        foreach inst $flops {
            dict lappend centre [[$inst findITerm CLK] getNet] [place_x $inst]
        }
        set keyed {}
        foreach inst $flops {
            set xs [dict get $centre [[$inst findITerm CLK] getNet]]
            lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [place_x $inst] $inst]
        }
        set by_leaf [lmap item [lsort -command compare_keys $keyed] { lindex $item 2 }]

        set count [llength $chains]
        set total [llength $by_leaf]
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $chains $k] scan_in scan_out
            set first [expr {$k * $total / $count}]
            set last  [expr {($k + 1) * $total / $count - 1}]
            set chain [leaf_order [lrange $by_leaf $first $last] [port_xy $scan_in] $band_height]
            set chain [end_off_first_stage $chain "$k of $root"]
            stitch_chain $scan_in $scan_out $chain
            lassign [leaf_crossings $chain] crossings later
            puts "scan_order: $scan_in -> $scan_out, [llength $chain] flip-flops on $root,\
                $crossings connections between leaves, $later of them captured later"
            lappend chains_found $scan_in $scan_out $root $chain
        }
    }
    report_chains $report_file $chains_found
}
