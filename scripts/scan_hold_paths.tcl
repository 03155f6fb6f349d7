# ----------------------------------------------------------------------------
# scan_hold_paths.tcl
# Worst hold paths to scan inputs, with their clocks
# ----------------------------------------------------------------------------

set report $::env(REPORT)
set count  $::env(PATH_COUNT)

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics of the sign-off run
# ----------------------------------------------------------------------------
# As for the timing reports, the sequential views are the run's own copies,
# and the earlier of two kit releases of a view is read.
set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set copies   $::env(RUN)/liberty

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
        if {[llength $found] == 0} {
            error "scan_hold_paths: no view of ${group} ${vt} at ${corner}"
        }
        read_liberty [lindex $found 0]
    }
    set found [exec find $copies -name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
        error "scan_hold_paths: [llength $found] sequential views of ${vt} at ${corner} under $copies"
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
set ::clock_tree_built 1
set ::LZE_MODE $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Path tables
# ----------------------------------------------------------------------------
# Every figure is taken from the path ends before any pin is queried,
# because a pin query reruns the search and frees the path ends.
proc path_rows {ends kind} {
    set rows {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set pins  [lmap pin [[$end path] pins] {get_full_name $pin}]
        set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]

        # Hold buffers on the data path, each with its own cell delay
        set holds {}
        set input {}
        foreach point [get_property $end points] {
            set pin [get_full_name [get_property $point pin]]
            set instance [file dirname $pin]
            if {![regexp {^hold\d+$} $instance]} {
                continue
            }
            if {[file tail $pin] eq "A"} {
                set input [get_property $point arrival]
            } elseif {$input ne ""} {
                lappend holds [format "%s %.1f" $instance [expr {[get_property $point arrival] - $input}]]
                set input {}
            }
        }

        # A setup check captures one period after the launch edge
        set capture [[$end target_clk_path] arrival]
        if {$kind eq "max"} {
            set capture [expr {$capture + [[$end target_clk] period]}]
        }
        lappend rows [dict create \
            start $start end [get_full_name [get_property $end endpoint]] \
            slack [get_property $end slack] arrival [$end data_arrival_time] \
            required [$end data_required_time] margin [$end margin] \
            capture $capture launch_pin $launch_pin holds $holds]
    }
    return [lsort -command by_slack $rows]
}

proc by_slack {first second} {
    expr {[dict get $first slack] < [dict get $second slack] ? -1 : 1}
}

# Every register here is rising-edge triggered, so the launch is read at the
# rising edge of the clock pin ahead of the startpoint. A port has none.
proc launch_arrival {row kind} {
    set pin [dict get $row launch_pin]
    if {$pin eq ""} {
        return ""
    }
    set arrival [get_property [get_pins $pin] arrival_${kind}_rise]
    if {$arrival eq "" || [string match *INF $arrival]} {
        return ""
    }
    return $arrival
}

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc write_rows {out title rows kind {may_be_empty 0}} {
    puts $out ""
    puts $out [string repeat - 78]
    puts $out $title
    puts $out [string repeat - 78]
    puts $out [format "%3s %7s %8s %8s %8s %8s %8s %7s %8s %6s" \
        "" slack arrival required launch capture skew check adjust holds]
    set sign [expr {$kind eq "min" ? 1 : -1}]
    set index 0
    foreach row $rows {
        incr index
        set launch [launch_arrival $row $kind]
        set capture [picoseconds [dict get $row capture]]
        set required [picoseconds [dict get $row required]]
        set margin [picoseconds [dict get $row margin]]
        if {$launch eq ""} {
            set launch_text - ; set skew_text -
        } else {
            set launch_text [format %.1f $launch]
            set skew_text [format %.1f [expr {$capture - $launch}]]
        }
        set holds [dict get $row holds]
        puts $out [format "%3d %7s %8s %8s %8s %8s %8s %7s %8.1f %6d" $index \
            [format %.1f [dict get $row slack]] [picoseconds [dict get $row arrival]] \
            $required $launch_text $capture $skew_text $margin \
            [expr {$required - $capture - $sign * $margin}] [llength $holds]]
        puts $out "    from [dict get $row start]"
        puts $out "    to   [dict get $row end]"
        if {[llength $holds] > 0} {
            puts $out "    via  [join $holds ", "]"
        }
    }
    if {$index == 0 && $may_be_empty} {
        puts $out "    none"
    } elseif {$index == 0} {
        error "scan_hold_paths: no path for '$title'"
    }
}

# ----------------------------------------------------------------------------
# Scan inputs and the worst paths
# ----------------------------------------------------------------------------
set scan_pins [get_pins -hierarchical */SI]
foreach block $::env(BLOCK_CELLS) {
    foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
        set scan_pins [concat $scan_pins [get_pins -quiet -of_objects $cell -filter "name =~ scan_in*"]]
    }
}
if {[llength $scan_pins] == 0} {
    error "scan_hold_paths: no scan input in $::env(TOP)"
}

# The counts hold for each clock, so the rows are cut to the worst overall
set scan_rows [lrange [path_rows [find_timing_paths -path_delay min -to $scan_pins \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] min] 0 [expr {$count - 1}]]
set hold_outputs [get_pins -quiet hold*/Y]
set buffered_rows {}
if {[llength $hold_outputs] > 0} {
    set buffered_rows [lrange [path_rows [find_timing_paths -path_delay min -through $hold_outputs -to $scan_pins \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack] min] 0 [expr {$count - 1}]]
}
set any_rows [lrange [path_rows [find_timing_paths -path_delay min \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] min] 0 [expr {$count - 1}]]
set setup_rows {}
if {[info exists ::env(SETUP_FROM)] && $::env(SETUP_FROM) ne ""} {
    set setup_rows [path_rows [find_timing_paths -path_delay max \
        -from [get_ports $::env(SETUP_FROM)] -to [get_pins $::env(SETUP_TO)] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] max]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report.new w]
puts $out "Hold paths of the $::env(TITLE), by scripts/scan_hold_paths.tcl (make buffer-census)"
puts $out "level $::env(TOP) mode $::env(MODE) corner $::env(CORNER)"
puts $out "netlist $::env(NETLIST)"
puts $out "parasitics $::env(SPEF)"
puts $out [format "scan inputs %d, worst hold %.1f ps" [llength $scan_pins] [worst_slack -min]]
puts $out "Times in ps. launch and capture are the clock arrivals at the two registers"
puts $out "(launch is - for a port), skew is capture less launch, check is the library"
puts $out "hold or setup time, and adjust is the remainder of the required time, that is"
puts $out "the clock uncertainty less the reconvergence pessimism removed. Each hold"
puts $out "buffer on the data path is listed with its cell delay."
write_rows $out "Worst hold paths to scan inputs" $scan_rows min
write_rows $out "Worst hold paths to scan inputs through hold buffers" $buffered_rows min 1
write_rows $out "Worst hold paths" $any_rows min
if {[info exists ::env(SETUP_FROM)] && $::env(SETUP_FROM) ne ""} {
    write_rows $out "Worst setup path from $::env(SETUP_FROM) to $::env(SETUP_TO)" $setup_rows max
}
close $out
file rename -force $report.new $report
