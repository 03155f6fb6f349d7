# ----------------------------------------------------------------------------
# synth.tcl
# Gatesyn synthesis of one level at the SS corner
# ----------------------------------------------------------------------------

# Settings from tools.mk
set top       $::env(SYNTH_TOP)
set filelist  $::env(SYNTH_FILELIST)
set sdc       $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set vt_list   $::env(SYNTH_VT)
set macros    $::env(SYNTH_MACROS)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set box_libs  [expr {[info exists ::env(SYNTH_BLACKBOX_LIBS)] ? $::env(SYNTH_BLACKBOX_LIBS) : ""}]
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first so that picoseconds and femtofarads are the units.
foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
foreach lib $box_libs {
    read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the layout
# swaps for SDFH. Scan flops and clock gates come only from the layout and
# the RTL's own wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module $blackbox {
    read_rtl -blackbox $module
}

# File list: paths count from the repository root, or else from the list
set files {}
set options {}
set list_dir [file dirname [file normalize $filelist]]
foreach line [split [read [open $filelist]] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} { continue }
    if {[regexp {^\+incdir\+(.*?)\+?$} $line -> dir] || [regexp {^-I\s*(.*)$} $line -> dir]} {
        lappend options -include $dir
        continue
    }
    if {![file exists $line] && [file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend files $line
}
read_rtl -top $top {*}$options {*}$files
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
report_results                        > $out_dir/synth_results.txt
report_cell_usage -flat               > $out_dir/synth_cells.txt
report_checks -path_count 20 -format end > $out_dir/synth_ends.txt
report_checks -path_count 5           > $out_dir/synth_paths.txt
write_netlist -flat $out_dir/$top.v
