# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO eco1 on the routed top
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $results/reports
file mkdir $reports

# ============================================================================
# Edits
# ============================================================================
set new_cells   {}
set touched     {}

proc find_or_make_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc make_cell {name master out_pin out_net args} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm $out_pin] connect [find_or_make_net $out_net]
    lappend ::touched $out_net
    foreach {pin net} $args {
        [$inst findITerm $pin] connect [find_or_make_net $net]
        lappend ::touched $net
    }
    lappend ::new_cells $inst
}

proc move_pin {inst_name pin net} {
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    lappend ::touched [[$iterm getNet] getName] $net
    $iterm disconnect
    $iterm connect [find_or_make_net $net]
}

proc remove_cell {name} {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend ::touched [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# ============================================================================
# Drive of the new logic
# ============================================================================
# Synthesis sized the new cells for no layout. Each takes LVT, and a cell
# with a wide fanout a stronger size. Loads that the patch adds to an
# existing net get a buffer of their own, so that the net's old loads see
# the delay that they were signed off with.
proc master_or_same {name} {
    expr {[$::db findMaster $name] ne "NULL" ? $name : ""}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    regexp {^(.*?)x(p?\d[\dp]*f?)_ASAP7_75t_\w+$} $master -> function size
    set fanout [expr {[llength [[[output_iterm $inst] getNet] getITerms]] - 1}]
    set wanted ${function}x${size}_ASAP7_75t_L
    if {$fanout > $eco1_fanout_strong} {
        foreach strong $eco1_strong_sizes {
            if {[master_or_same ${function}x${strong}_ASAP7_75t_L] ne ""} {
                set wanted ${function}x${strong}_ASAP7_75t_L
                break
            }
        }
    }
    if {$wanted ne $master && [master_or_same $wanted] ne ""} {
        $inst swapMaster [$db findMaster $wanted]
    }
}

set buffered 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match "${eco1_prefix}_*" $name]} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0 && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < $eco1_fanout_buffer} { continue }
    set buffer [odb::dbInst_create $block [$db findMaster $eco1_buffer] ${eco1_prefix}_buffer_$buffered]
    set out [odb::dbNet_create $block ${eco1_prefix}_buffer_net_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    lappend new_cells $buffer
    lappend touched [$out getName]
    incr buffered
}
puts "eco: $buffered buffers for the new loads of existing nets"

# Nets left with no pin at all go too
set nets {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend nets $net
}
puts "eco: [llength $new_cells] cells added, [llength $nets] nets touched"

# ============================================================================
# Placement
# ============================================================================
# A new cell that feeds a register starts at that register, and any other
# at the middle of the placed cells that it connects to. It legalizes from
# there.
proc pin_centre {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach other [[$iterm getNet] getITerms] {
            if {[regexp {^SDF} [[[$other getInst] getMaster] getName]]} {
                return [[$other getInst] getLocation]
            }
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} { continue }
            lassign [$owner getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { error "eco: [$inst getName] connects to no placed cell" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

foreach inst [lreverse $new_cells] {
    $inst setLocation {*}[pin_centre $inst]
    $inst setPlacementStatus PLACED
}

# Fill comes out before legalizing, and goes back where no new cell stands
set fill_masters {}
foreach cell $fill_cells {
    lappend fill_masters $cell
}
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# Only the new cells move
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} { continue }
    lappend held [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach pair $held {
    lassign $pair inst status
    $inst setPlacementStatus $status
}

# Fill back in place, except under the new cells
set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set overlaps 0
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} {
        odb::dbInst_destroy $inst
        lappend fill_removed $name
    } else {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $fill_removed] fill cells removed under new cells"

filler_placement -prefix ECO1_FILL_ $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Timing of the changed logic
# ============================================================================
estimate_parasitics -placement
set changed_pins {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend changed_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
        }
    }
}
report_checks -to $changed_pins -path_delay min -corner FF -format end -digits 1 > $reports/eco1_placed.txt
report_checks -to $changed_pins -path_delay max -corner SS -format end -digits 1 >> $reports/eco1_placed.txt

save_stage eco1_placed
set out [open $results/eco1_placed.lists w]
puts $out "new_cells [lmap inst $new_cells {$inst getName}]"
puts $out "nets [lmap net $nets {$net getName}]"
puts $out "fill_removed $fill_removed"
close $out
