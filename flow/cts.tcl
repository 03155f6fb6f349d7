# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# Macro clock pins on a clock net, as {instance pin net}
proc macro_clock_pins {clock_net} {
    set found {}
    foreach pin [$clock_net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found [list $inst $pin $clock_net]
        }
    }
    return $found
}

# Leaf nets of the tree that drive registers, as {net driver}
proc register_leaf_nets {} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver ""
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [[[$pin getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [regexp {^BUF} [[$driver getMaster] getName]]} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

# Hang each macro clock pin on the tree, through a buffer of its own beside
# the pin, on the net that lies a given number of levels above the leaf
# buffer nearest to it. Its large pin then slows no leaf of registers, and
# one level up the macro is clocked a little ahead of the registers that
# drive its inputs, which eases their hold.
proc hang_on_tree {macro_pins buffer levels} {
    set leaves [register_leaf_nets]
    set count 0
    foreach macro_pin $macro_pins {
        lassign $macro_pin inst pin
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 1e12
        foreach leaf $leaves {
            lassign $leaf net driver
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        set feed [[$best findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver ""
            foreach pin_on_feed [$feed getITerms] {
                if {[$pin_on_feed isOutputSignal]} { set driver [$pin_on_feed getInst] }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { break }
            set feed [[$driver findITerm A] getNet]
        }
        $pin connect $feed
        set full [$inst getName]/[[$pin getMTerm] getName]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $full] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count
        puts "cts: $full on [$feed getName] by its own buffer, [format %.1f [ord::dbu_to_microns $best_distance]] um from the leaf"
        incr count
    }
}

# Clock arrival at register and macro clock pins by corner, midway between
# early and late as the port budgets take it
proc report_clock_arrivals {file} {
    set out [open $file a]
    set groups {registers {} macros {} blocks {}}
    foreach pin [all_registers -clock_pins] {
        set inst [$::block findInst [get_full_name [$pin instance]]]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" && [string match fakeram* [$master getName]]} {
            dict lappend groups macros $pin
        } elseif {[$master isBlock]} {
            dict lappend groups blocks $pin
        } elseif {![string match ICG* [$master getName]]} {
            dict lappend groups registers $pin
        }
    }
    foreach scene [sta::scenes] {
        set name [$scene name]
        dict for {kind pins} $groups {
            set times {}
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
                if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
            if {[llength $times] == 0} { continue }
            set times [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-4s %-9s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" \
                $name $kind [llength $times] [lindex $times 0] $mean [lindex $times end]]
        }
    }
    close $out
}

# Wire values for the tree: clock nets are estimated on the layer they route on
set_wire_rc -clock -layer $clock_wire_layer

# Options of the tree builder beyond the common ones come from the tool layer
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
file mkdir $results/reports

source $flow_dir/$level/cts.tcl

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
guard_port_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_arrivals $results/reports/cts_clock_before_repair.txt

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Chains stitched by location cross from leaf to leaf at every few flip-flops,
# and each such connection then wanted hold buffers for the clock arrival
# between leaves and the derates below their common point
source $flow_dir/scan.tcl
find_domains
order_chains_by_leaf $scan_band $results/scan_chains.txt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing and hold repair
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own; repair had left a few
# inputs wired straight into logic
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer
repair_timing -setup -skip_pin_swap -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

estimate_parasitics -placement
file delete $results/reports/cts_clock.txt
report_clock_arrivals $results/reports/cts_clock.txt
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
report_worst_slack -max -digits 1 > $results/reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $results/reports/cts_wns.txt
report_tns -digits 1 >> $results/reports/cts_wns.txt

save_stage 9_cts
