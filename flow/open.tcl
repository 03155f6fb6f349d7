# ----------------------------------------------------------------------------
# open.tcl
# Libraries, level settings and the previous stage
# ----------------------------------------------------------------------------

set flow_dir   [file dirname [file normalize [info script]]]
set platform   $::env(PLATFORM_DIR)
set results    $::env(RESULTS_DIR)
set level      $::env(FLOW_LEVEL)
source $flow_dir/$level/settings.tcl

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Hardened blocks (the lane abstract at the top)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef $block_lefs {
    read_lef $lef
}

# One corner a session: SS (0.63 V, 100 C) unless CORNER names TT or FF. A
# session with several corners gives the fast view the slow clock-to-output.
# Repair after the tree loads SS and FF together (CORNERS), so that hold is
# fixed at the fast corner without breaking setup at the slow one.
proc read_corner_libraries {corner args} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$args [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $::macro_masters {
        read_liberty {*}$args $::platform/lib/NLDM/$master.lib
    }
}

set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set corners    [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        read_corner_libraries $corner -corner $corner
        set view [dict get {SS "" TT _typical FF _fast} $corner]
        foreach lib $block_libs {
            read_liberty -corner $corner [string map [list .lib $view.lib] $lib]
        }
    }
    set corner [lindex $corners 0]
} else {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    read_corner_libraries $corner
    set view [dict get {SS "" TT _typical FF _fast} $corner]
    foreach lib $block_libs {
        read_liberty [string map [list .lib $view.lib] $lib]
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}
# Repair in the flow's own sessions aims hold at the uncertainty plus a guard
if {$::env(LZE_MODE) eq "flow"} {
    set ::hold_guard $repair_hold_guard
}

# Input ports' hold counts from the register nearest the mean clock arrival.
# At the top the flow sees its own registers alone, but flat with the lanes
# the mean lies among the lanes' registers, earlier at the fast corner, so
# the flow's sessions move the inputs' minimum delay earlier by a guard of
# their own (port_hold_guard), as they add the hold guard
proc guard_port_hold {} {
    if {![info exists ::hold_guard] || ![info exists ::port_hold_guard]} { return }
    set ports [get_ports -quiet -filter "direction == input" $::port_hold_ports]
    if {[llength $ports] == 0} {
        error "guard_port_hold: no port matches $::port_hold_ports"
    }
    set_input_delay -min [expr {-$::port_hold_guard}] {*}[at_mean_arrival $::port_hold_clock] $ports
}

read_sdc $::env(SDC_FILE)
guard_port_hold

# Behind the tree, clocks propagate and port delays count from the mean
# arrival at the registers; stages after the tree set clock_tree_built first
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Wire values; the platform leaves M8 and M9 without resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Repair may not use the platform's smallest cells, which crowd the routing,
# nor flip-flops without a scan twin. Scan flip-flops come from the swap and
# clock gates from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# Routing layers need the tracks of the floorplan
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

# Every supply pin on its net
proc check_supply_pins {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        error "[llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
    }
}

# Setup repair can take an input's buffer or inverter out and hang logic on
# the port, as it did to a lane input once hold buffers were few. Each such
# input gets a buffer again, beside the port, and an output left without a
# buffer or inverter of its own is named. An input that nothing reads, such
# as an unused bit of the APB write data, stays as it is.
proc buffer_bare_ports {cell} {
    set count 0
    foreach port [all_inputs -no_clocks] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} { continue }
        set loads [get_pins -quiet -of_objects $net]
        if {[llength $loads] == 0} { continue }
        if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [get_property [get_cells -of_objects $loads] ref_name]]} {
            continue
        }
        set box [[[ord::get_db_block] findBTerm [get_name $port]] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $cell -net [get_name $net] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer
        incr count
    }
    set bare {}
    foreach port [all_outputs] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} { continue }
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] != 1 || ![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pins] ref_name]]} {
            lappend bare [get_name $port]
        }
    }
    puts "buffer_bare_ports: $count inputs buffered again, outputs without a buffer of their own: [llength $bare] $bare"
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}
