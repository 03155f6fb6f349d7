# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, one clock domain each
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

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

# ----------------------------------------------------------------------------
# Flip-flops by clock domain
# ----------------------------------------------------------------------------
set domain_of [dict create]
set flops_of  [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set root [clock_root $inst]
    if {$root eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    dict set domain_of $inst $root
    dict lappend flops_of $root $inst
}
foreach root [dict keys $flops_of] {
    if {![dict exists $scan_chains $root]} {
        error "scan_stitch: [llength [dict get $flops_of $root]] flip-flops on $root, which has no chains"
    }
}

# A synchronizer's first stage: its D comes from an asynchronous input or
# from a flip-flop of another domain. No chain may end on one, because its
# output is the crossing's unsettled value.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
        return [expr {[lindex $driver 1] in $::async_inputs}]
    }
    if {$driver eq ""} { return 0 }
    set source [[lindex $driver 1] getInst]
    if {![dict exists $::domain_of $source]} { return 0 }
    return [expr {[dict get $::domain_of $source] ne [dict get $::domain_of $inst]}]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain takes one vertical strip of its domain's flip-flops (equal
# counts), and runs down and up columns of 4.32 um across the strip, so
# that an even count of columns brings it back to the spine edge.
proc place_x {inst} { return [lindex [$inst getLocation] 0] }
proc place_y {inst} { return [lindex [$inst getLocation] 1] }

proc serpentine {flops} {
    set column [ord::microns_to_dbu 4.32]
    set keyed {}
    foreach inst $flops {
        set index [expr {[place_x $inst] / $column}]
        set y [place_y $inst]
        set key [expr {$index % 2 ? $y : -$y}]
        lappend keyed [list $index $key $inst]
    }
    set order {}
    foreach item [lsort -command compare_keys $keyed] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc compare_keys {a b} {
    foreach i {0 1} {
        set d [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc net_of_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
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

set report [open $results/scan_chains.txt w]
foreach {root chains} $scan_chains {
    set flops [dict get $flops_of $root]
    set count [llength $chains]
    set by_x [lsort -command {apply {{a b} {expr {[place_x $a] - [place_x $b]}}}} $flops]
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set chain [serpentine [lrange $by_x $first $last]]

        # Move a first stage off the end of the chain
        set end [expr {[llength $chain] - 1}]
        for {set i $end} {$i >= 0 && [first_stage [lindex $chain $i]]} {incr i -1} {}
        if {$i < 0} { error "scan_stitch: chain $k of $root holds only first stages" }
        if {$i != $end} {
            set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
        }

        lassign [lindex $chains $k] scan_in scan_out
        set previous [net_of_port $scan_in]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        take_port $scan_out $previous

        puts "scan_stitch: $scan_in -> $scan_out, [llength $chain] flip-flops on $root"
        puts $report "chain $scan_in $scan_out $root [llength $chain]"
        foreach inst $chain {
            puts $report "  [$inst getName]"
        }
    }
}
close $report

save_stage 7_scan_stitch
