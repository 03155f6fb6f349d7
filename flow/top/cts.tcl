# ----------------------------------------------------------------------------
# cts.tcl
# Top clock trunk, lane taps and own tree
# ----------------------------------------------------------------------------

# The trunk runs from the clock pin north along the west strip to the spine,
# east to the die centre, and from a hub there west and east to a branch
# point between each pair of lanes. Each lane pin has a tap buffer of its
# own. The top's registers and SRAMs hang on a tap at the hub, under a tree
# that the tree builder makes, delayed to meet the lanes' registers.

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set clock_net  [$block findNet $clock_port]
set lane_pins  {}
set store_pins {}
set own_pins   {}
foreach pin [$clock_net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$master getName] eq $block_master} {
        lappend lane_pins $pin
    } elseif {[$master isBlock]} {
        lappend store_pins $pin
    } else {
        lappend own_pins $pin
    }
}
foreach pin [concat $lane_pins $store_pins $own_pins] {
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# A buffer at x, y (um) driven by net, with a new net on its output
proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers every trunk_step along a straight run, the last at its end
proc trunk_run {prefix x1 y1 x2 y2 input} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count  [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x1 + ($x2 - $x1) * $k / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $k / double($count)}]
        set net [trunk_buffer ${prefix}_$k $x $y $net]
    }
    return $net
}

set lane_xy  {}
foreach pin $lane_pins {
    lassign [$pin getAvgXY] found x y
    dict set lane_xy $pin [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set pin_ys   [lsort -real [lmap {pin xy} $lane_xy { lindex $xy 1 }]]
set spine_y  [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2}]
set centre_x [expr {$die_width / 2}]

# North along the west strip, then east along the spine to the hub
set strip_x [expr {$clock_strip / 2}]
set net [trunk_buffer trunk_root $strip_x [expr {$core_margin + 0.5}] $clock_net]
set net [trunk_run trunk_north $strip_x [expr {$core_margin + 0.5}] $strip_x $spine_y $net]
set hub [trunk_run trunk_east $strip_x $spine_y $centre_x $spine_y $net]

# West and east branches, one lane tap a pin
foreach side {west east} {
    set side_pins {}
    dict for {pin xy} $lane_xy {
        if {([lindex $xy 0] < $centre_x) == ($side eq "west")} { lappend side_pins $pin }
    }
    set branch_x [lindex [dict get $lane_xy [lindex $side_pins 0]] 0]
    set branch [trunk_run branch_$side $centre_x $spine_y $branch_x $spine_y $hub]
    foreach pin $side_pins {
        lassign [dict get $lane_xy $pin] x y
        set tap_y [expr {$y < $spine_y ? $y + $lane_tap_offset : $y - $lane_tap_offset}]
        set name  tap_[[$pin getInst] getName]
        set tap [trunk_buffer $name $x $tap_y $branch]
        $pin connect $tap
    }
}

# Taps for the top's own registers and for the store SRAMs
set own_tap [trunk_buffer tap_own $centre_x [expr {$spine_y - 2.0}] $hub]
foreach pin $own_pins {
    $pin connect $own_tap
}
set store_tap [trunk_buffer tap_store $centre_x [expr {$spine_y + 2.0}] $hub]
foreach pin $store_pins {
    $pin connect $store_tap
}

# Legal places for the trunk before the tree builder sees it
detailed_placement
foreach inst [$block getInsts] {
    if {[string match {trunk_*} [$inst getName]] || [string match {branch_*} [$inst getName]] \
            || [string match {tap_*} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Own tree and the APB clock
# ----------------------------------------------------------------------------
# The tree builder balances gated branches only on a clock of its own, not
# on nets listed to it. For the build each tap gets a clock, and the trunk
# lies outside every clock, so that it stays as it is.
delete_clock [all_clocks]
create_clock -name own_tree   -period 909.0 [get_pins tap_own/Y]
create_clock -name store_tree -period 909.0 [get_pins tap_store/Y]
create_clock -name $apb_clock_port -period 10000.0 [get_ports $apb_clock_port]
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$cts_args

# ----------------------------------------------------------------------------
# Balance the taps
# ----------------------------------------------------------------------------
# Each lane's registers sit lane_clock_latency behind its clock pin at SS.
# Delay cells go in behind the own tap until the top's registers come no
# earlier than the lanes' registers less half a delay cell. The store SRAMs
# are then brought to store_clock_lead ahead of the top's registers, which
# covers most of the 50 ps of hold at their inputs without a delay cell on
# each of their 6,000 inputs, in a store whose channels are full already.
delete_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
guard_port_hold
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay cells after a tap until the mean arrival at pins reaches target
proc delay_tap {tap pins target name} {
    set feed $tap
    for {set step 0} {$step < $::max_delay_cells} {incr step} {
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
        puts [format "cts: %s at %.1f ps against %.1f ps after %d delay cells" $name $mean $target $step]
        if {$mean >= $target - $::delay_cell_step / 2} { return $mean }
        set driver ""
        foreach pin [$feed getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        lassign [$driver getLocation] x y
        set delay [insert_buffer -buffer_cell $::delay_cell -net [$feed getName] \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27 * ($step + 1)}]] \
            -buffer_name ${name}_delay -net_name clknet_${name}_delay]
        set feed [[[$::block findInst [get_full_name $delay]] findITerm Y] getNet]
    }
    return [mean_arrival $pins]
}

set lane_clock_pins [lmap pin $lane_pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
set store_clock_pins [lmap pin $store_pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend register_pins $pin
    }
}

estimate_parasitics -placement
set lanes [expr {[mean_arrival $lane_clock_pins] + $lane_clock_latency}]
set own [delay_tap $own_tap $register_pins $lanes tap_own]
delay_tap $store_tap $store_clock_pins [expr {$own - $store_clock_lead}] tap_store
