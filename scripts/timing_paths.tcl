# ----------------------------------------------------------------------------
# timing_paths.tcl
# Worst paths of one level, mode and corner
# ----------------------------------------------------------------------------

set report $::env(REPORT)
set count  $::env(PATH_COUNT)

# ----------------------------------------------------------------------------
# Port budget references of the sign-off run
# ----------------------------------------------------------------------------
# Port delays count from the register nearest the mean clock arrival. The
# SDC helper leaves macros out of that mean only in a session with a
# database, so here the SRAM clock pins move it by a few fs (2.6 fs in run
# L9's lane at SS). Registers lie that close to the mean, so another one is
# picked, whose late arrival can differ by over a picosecond. The session
# therefore takes the run's pick, as the run's timing facts record it, for
# every clock that the constraints measure, and stops where one is missing.
set facts $::env(RUN)/timing/$::env(MODE)/$::env(CORNER)/sta.tsv
if {![file isfile $facts]} {
    error "timing_paths: no timing facts at $facts"
}
set file [open $facts]
set run_references [dict create]
foreach {line clock pin} [regexp -all -line -inline {^nearest\t([^,\t]+),(\S+)$} [read $file]] {
    dict set run_references $clock $pin
}
close $file

# Clocks that the constraints measure, checked before the design is read
set file [open $::env(SDC)]
set measured [lsort -unique [regexp -all -inline -- {at_mean_arrival\s+\w+} [read $file]]]
close $file
foreach call $measured {
    set clock [lindex $call 1]
    if {![dict exists $run_references $clock]} {
        error "timing_paths: no reference register of $clock in $facts"
    }
}

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics of the sign-off run
# ----------------------------------------------------------------------------
# The sequential views are the run's own copies, in which the clock gates'
# enable check holds in every state, so that gated registers are timed as
# the run timed them. Where the kit holds two releases of a view (SIMPLE
# RVT at FF), the earlier is read, as the platform's flow reads it.
set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set copies   $::env(RUN)/liberty

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
        if {[llength $found] == 0} {
            error "timing_paths: no view of ${group} ${vt} at ${corner}"
        }
        read_liberty [lindex $found 0]
    }
    set found [exec find $copies -name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
        error "timing_paths: [llength $found] sequential views of ${vt} at ${corner} under $copies"
    }
    read_liberty [lindex $found 0]
}
foreach master $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach view $::env(BLOCK_VIEWS) {
    read_liberty $view
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode, on the built tree
# ----------------------------------------------------------------------------
# The helper that the SDC sources defines at_mean_arrival afresh, so the
# run's pick is put in its place each time a file is sourced.
proc run_reference {clock} {
    if {![dict exists $::run_references $clock]} {
        error "timing_paths: no reference register of $clock in $::facts"
    }
    set name [dict get $::run_references $clock]
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "timing_paths: the run's reference register $name of $clock is [llength $pins] pins here"
    }
    set own none
    set words [session_mean_arrival $clock]
    if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
        set own [get_full_name [lindex $words $at+1]]
    }
    lappend ::references [list $clock $name $own]
    return [list -clock $clock -reference_pin [lindex $pins 0]]
}

proc take_run_reference {command code result operation} {
    if {[info procs ::at_mean_arrival] eq ""} {
        return
    }
    catch {rename ::session_mean_arrival {}}
    rename ::at_mean_arrival ::session_mean_arrival
    interp alias {} ::at_mean_arrival {} run_reference
}

set ::clock_tree_built 1
set ::LZE_MODE $::env(MODE)
set references {}
trace add execution source leave take_run_reference
read_sdc $::env(SDC)
trace remove execution source leave take_run_reference
set_propagated_clock [all_clocks]

set used [lsort -unique [lmap entry $references { lindex $entry 0 }]]
if {$used ne [lsort [dict keys $run_references]]} {
    error "timing_paths: the constraints measured clocks {$used}, the run {[dict keys $run_references]}"
}

# ----------------------------------------------------------------------------
# Summary and paths
# ----------------------------------------------------------------------------
report_parasitic_annotation > $report.annotation

set out [open $report w]
puts $out "level $::env(TOP) mode $::env(MODE) corner $::env(CORNER)"
foreach entry $references {
    puts $out [format "reference %s run %s own %s" {*}$entry]
}
foreach {check kind} {setup max hold min} {
    puts $out [format "summary %s worst %.3f tns %.3f failing %d" $check \
        [worst_slack -$kind] [total_negative_slack -$kind] [sta::endpoint_violation_count $kind]]
}
close $out

report_checks -path_delay max -group_path_count $count -sort_by_slack -format full -digits 1 >> $report
report_checks -path_delay min -group_path_count $count -sort_by_slack -format full -digits 1 >> $report

# One endpoint's hold path in full, with its clock paths, beside the flow's
# session's report of the same path (make hold-gap-path)
if {[info exists ::env(HOLD_PIN)] && $::env(HOLD_PIN) ne ""} {
    report_checks -path_delay min -to [get_pins $::env(HOLD_PIN)] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $report.hold_pin
}

# ----------------------------------------------------------------------------
# Clock arrival at every register and macro clock pin
# ----------------------------------------------------------------------------
# Arrivals are read without the variation derates, as the flat check reads
# them, so that both levels and the flat figures compare. Clock pins of
# hardened blocks are listed apart, because a block's own tree follows them.
unset_timing_derate
set blocks $::env(BLOCK_CELLS)
set clock_out [open $report.clock w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create $name {}]
    set total  [dict create $name 0]
    foreach pin [all_registers -clock $name -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set group  [expr {$master in $blocks ? "$name@$master" : $name}]
        dict incr total $group
        if {![dict exists $groups $group]} { dict set groups $group {} }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match *INF $arrival]} { continue }
        dict lappend groups $group [list $arrival [get_full_name $pin]]
    }
    dict for {group found} $groups {
        set found [lsort -real -index 0 $found]
        puts $clock_out [format "clock %s sinks %d of %d" $group [llength $found] [dict get $total $group]]
        if {[llength $found] > 0} {
            puts $clock_out [format "clock %s latest %.1f %s" $group {*}[lindex $found end]]
            puts $clock_out [format "clock %s earliest %.1f %s" $group {*}[lindex $found 0]]
        }
    }
}
close $clock_out
