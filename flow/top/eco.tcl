# ----------------------------------------------------------------------------
# eco.tcl
# Top's modes for the ECO's setup repair
# ----------------------------------------------------------------------------

# The store's BIST compares the SRAMs' read data at the core clock, in logic
# that the functional constraints leave out. Flat, one such path missed
# setup by 23 ps at SS on a layout whose ECO had repaired the functional
# mode alone (run T12).
set eco_setup_modes {func bist}
