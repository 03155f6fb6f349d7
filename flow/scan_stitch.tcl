# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, one clock domain each
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
find_domains

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain takes one vertical strip of its domain's flip-flops (equal
# counts), and runs down and up columns of 4.32 um across the strip, so
# that an even count of columns brings it back to the spine edge. The chains
# are ordered again by clock leaf once the tree is built.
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

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set chains_found {}
foreach {root chains} $scan_chains {
    set flops [dict get $flops_of $root]
    set count [llength $chains]
    set by_x [lsort -command {apply {{a b} {expr {[place_x $a] - [place_x $b]}}}} $flops]
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set chain [end_off_first_stage [serpentine [lrange $by_x $first $last]] "$k of $root"]

        lassign [lindex $chains $k] scan_in scan_out
        stitch_chain $scan_in $scan_out $chain
        puts "scan_stitch: $scan_in -> $scan_out, [llength $chain] flip-flops on $root"
        lappend chains_found $scan_in $scan_out $root $chain
    }
}
report_chains $results/scan_chains.txt $chains_found

save_stage 7_scan_stitch
