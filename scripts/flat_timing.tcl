# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every lane copy
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set report   $::env(REPORT)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
if {$::env(BLOCK_SPEF) ne ""} {
    foreach instance $::env(BLOCK_INSTANCES) {
        read_spef -path $instance $::env(BLOCK_SPEF)
    }
}

# The tree is propagated once it is built; a placed layout has ideal clocks
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
set ::LZE_MODE $mode
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every driver with a load must have parasitics. Outputs that drive nothing
# (an adder's unused carry) have no net to extract, and clock nets need none
# while the clocks are ideal.
report_parasitic_annotation -report_unannotated > $report.unannotated
set stream [open $report.unannotated]
set missing {}
foreach line [split [read $stream] "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq ""} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} { continue }
    if {!$::clock_tree_built && [llength [get_property [lindex $loads 0] clocks]] > 0} { continue }
    lappend missing $name
}
close $stream
set stream [open $report.annotation w]
puts $stream "unannotated drivers with loads [llength $missing]"
foreach name [lrange $missing 0 19] {
    puts $stream "  $name"
}
close $stream

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set out [open $report w]
foreach {check kind} {setup max hold min} {
    if {$check ni $::env(CHECKS)} { continue }
    set worst [worst_slack -$kind]
    set total [total_negative_slack -$kind]
    set failing [sta::endpoint_violation_count $kind]
    puts $out [format "%-6s %-6s %-3s wns %9.1f ps  tns %11.1f ps  failing endpoints %d" \
        $check $mode $corner [expr {min($worst, 0.0)}] $total $failing]
    puts $out [format "%-6s %-6s %-3s worst slack %9.1f ps" $check $mode $corner $worst]
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup_paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold_paths

# ----------------------------------------------------------------------------
# Core clock insertion and skew over every register and SRAM clock pin
# ----------------------------------------------------------------------------
# Insertion and skew are judged on the arrivals at one corner without the
# variation derates, as the neighbours balance to them. The spread from the
# earliest early to the latest late arrival is reported beside them.
proc arrivals {sinks property} {
    set found {}
    foreach pin $sinks {
        set arrival [get_property $pin $property]
        if {$arrival eq "" || [string match *INF $arrival]} { continue }
        lappend found [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $found]
}

if {$::env(CLOCK_REPORT) ne ""} {
    set sinks [all_registers -clock clk -clock_pins]
    set late  [arrivals $sinks arrival_max_rise]
    set early [arrivals $sinks arrival_min_rise]
    report_clock_latency -clocks clk > $::env(CLOCK_REPORT).latency
    unset_timing_derate
    set plain [arrivals $sinks arrival_max_rise]

    set clock_out [open $::env(CLOCK_REPORT) w]
    puts $clock_out [format "corner %s sinks %d of %d" $corner [llength $plain] [llength $sinks]]
    if {[llength $plain] > 0} {
        lassign [lindex $plain end] latest latest_pin
        lassign [lindex $plain 0] first first_pin
        puts $clock_out [format "insertion %.1f ps at %s" $latest $latest_pin]
        puts $clock_out [format "first %.1f ps at %s" $first $first_pin]
        puts $clock_out [format "skew %.1f ps" [expr {$latest - $first}]]
        puts $clock_out [format "skew with derates %.1f ps, from %s to %s" \
            [expr {[lindex $late end 0] - [lindex $early 0 0]}] [lindex $early 0 1] [lindex $late end 1]]
    }
    close $clock_out
}
