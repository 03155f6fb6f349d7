# ----------------------------------------------------------------------------
# placed_spef.tcl
# Estimated parasitics of a placed level for flat timing
# ----------------------------------------------------------------------------

source flow/open.tcl

estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
