# ----------------------------------------------------------------------------
# hold_gap.tcl
# Hold slack of every endpoint as the flow's ECO times it
# ----------------------------------------------------------------------------

# The ECO's session: slow and fast corners loaded together, the flow's own
# extraction, no hold guard
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set out [open $::env(GAP_REPORT) w]
set paths [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
    set pin [get_full_name [$path pin]]
    puts $out [format "%s\t%.6f" $pin [expr {[$path slack] * 1e9}]]
}
close $out
puts "hold_gap: [llength $paths] endpoints"

# One endpoint's hold path at FF in full, beside sign-off's (make hold-gap-path)
if {[info exists ::env(HOLD_PIN)] && $::env(HOLD_PIN) ne ""} {
    report_checks -path_delay min -corner FF -to [get_pins $::env(HOLD_PIN)] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $::env(HOLD_PATH_REPORT)
}
