# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set block   [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# Extracted wires, as sign-off times them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 >  $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $reports/eco_before.txt

# Hold on the routed wires, with the test controls free as in placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
buffer_bare_ports $port_buffer

# Setup against the constraints of each mode that runs at the core clock
# (eco_setup_modes), where the test controls hold their values, so that
# repair leaves their nets alone. Memory BIST reads the SRAMs into compare
# logic that the functional constraints leave out.
source $flow_dir/$level/eco.tcl
foreach mode $eco_setup_modes {
    set ::LZE_MODE $mode
    read_sdc $::env(SDC_FILE)
    guard_port_hold
    set_propagated_clock [all_clocks]
    repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
    buffer_bare_ports $port_buffer
}

# The rest of the stage runs against the functional constraints
if {$::LZE_MODE ne "func"} {
    set ::LZE_MODE func
    read_sdc $::env(SDC_FILE)
    guard_port_hold
    set_propagated_clock [all_clocks]
}

# Slew misses: the driver of each net over its limit is made stronger, and
# a net that still misses gets a buffer halfway to its late loads.
# Electrical repair would here also buffer every net over a lane.
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin ne ""} { lappend found $pin }
        }
    }
    return $found
}

proc net_driver {pin} {
    get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

proc pin_xy {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The routed wires move a little when the router takes the changes in, so
# the repair aims under the limit (this session only)
set_max_transition $eco_max_slew [current_design]

# Each violator's driver, if a buffer or an inverter short of the strongest,
# is made the strongest; the loads of a net whose driver can't grow get a
# buffer halfway to them. Returns the instances changed or added.
proc repair_slew {pins} {
    set changed {}
    set stronger 0
    set loads {}
    foreach pin $pins {
        set driver [net_driver $pin]
        if {$driver eq ""} { continue }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {$name in $changed} { continue }
        set grown 0
        if {[regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> kind vt]} {
            set cell [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt"}]
            if {[get_property $inst ref_name] ne $cell} {
                replace_cell $inst $cell
                lappend changed $name
                incr stronger
                set grown 1
            }
        }
        # A driver's own pin can be among the violators; only load pins move
        if {!$grown && [get_property $pin direction] eq "input"} {
            dict lappend loads [get_full_name $driver] $pin
        }
    }
    set halfway 0
    dict for {driver pins} $loads {
        lassign [pin_xy [get_pins $driver]] x1 y1
        set xs [lmap pin $pins { lindex [pin_xy $pin] 0 }]
        set ys [lmap pin $pins { lindex [pin_xy $pin] 1 }]
        set x2 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y2 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pins \
            -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -buffer_name eco_slew -net_name eco_slew
        lappend changed $driver
        incr halfway
    }
    puts "eco: $stronger drivers made stronger, $halfway buffers halfway, for slew"
    return $changed
}

# Before routing: drivers first, then buffers for the nets that still miss
repair_slew [slew_violators]
repair_slew [slew_violators]

# Only new and resized cells move
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# The router keeps sound wires and routes the nets that changed
proc route_eco {} {
    detailed_route \
        -output_drc $::reports/eco_drc.rpt \
        -bottom_routing_layer $::min_signal_layer \
        -top_routing_layer $::max_signal_layer \
        -verbose 1
}
route_eco

# The router can take a long way round for a net that it rips up beside the
# changed cells: on run T14 it gave the net of a BUFx2 (max_length1427) 189
# um of wire where 90 had served, and its four loads 0.41 ns of slew at SS
# against the limit of 0.32. So the routed wires are extracted again, and
# each net still over the limit gets the same repair, which the router takes
# in as before, up to three rounds; what is left is listed in eco_after.txt.
# Wiring those nets afresh through an incremental global route was tried
# first: it rerouted their neighbours too, and left 14 pins over, up to 0.67
# ns (same inputs as T14).
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set pins [slew_violators]
    puts "eco: routed round $round, [llength $pins] pins over $eco_max_slew ps"
    if {[llength $pins] == 0} { break }
    if {[llength [repair_slew $pins]] == 0} { break }
    detailed_placement
    check_placement -verbose
    global_connect
    check_supply_pins
    route_eco
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 >  $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
report_tns -digits 1 >> $reports/eco_after.txt
report_check_types -max_slew -violators >> $reports/eco_after.txt

save_stage 11_eco
