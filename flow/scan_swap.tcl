# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flip-flop by its mux-D scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net, from the port
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# DFFHQNxN has the pins D, CLK and QN of SDFHxN, which adds SE and SI. The
# twin takes the name, place and nets of the flip-flop, SE goes to scan_en,
# and SI waits for the stitch. dbInst swapMaster refuses masters with more
# pins, so the instance is made anew.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by SDFH"

# A flip-flop without a scan twin would leave a hole in the chains
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DFFL|DFFASR|DHL|DLL)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left] > 0} {
    error "flip-flops without a scan twin: [join [lrange $left 0 9] {, }]"
}

global_connect
save_stage 5_scan_swap
