# ----------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# scan_en and the chain ends reach every flip-flop, so they get buffer trees
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supplies
global_connect
check_supply_pins

# Every end timed, every register clocked, no loop. The raw resets are the
# exception: they carry a delay limit, not an input delay, so their ports and
# the first stages of their synchronizers are left out of this check.
proc from_async_input {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach port [$net getBTerms] {
            return [expr {[$port getName] in $::async_inputs}]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks \
    > $results/check_setup.txt
set faults {}
foreach line [split [read [open $results/check_setup.txt]] "\n"] {
    set item [string trim $line]
    if {[string match "Warning:*" $item]} {
        continue
    }
    if {$item eq "" || $item in $async_inputs || [from_async_input $item]} {
        continue
    }
    lappend faults $item
}
if {[llength $faults] > 0} {
    error "detail_place: timing setup incomplete at [llength $faults] items, such as [lrange $faults 0 4]"
}

save_stage 8_detail_place
