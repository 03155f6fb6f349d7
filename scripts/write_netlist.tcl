# ----------------------------------------------------------------------------
# write_netlist.tcl
# Logical netlist of a placed or routed layout
# ----------------------------------------------------------------------------

set out $::env(NETLIST_OUT)

# Database, or a DEF with its libraries
if {[string match *.odb $::env(LAYOUT)]} {
    read_db $::env(LAYOUT)
} else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
    read_def $::env(LAYOUT)
}

# Taps, fill and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out
