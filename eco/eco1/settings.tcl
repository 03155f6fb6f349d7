# ----------------------------------------------------------------------------
# settings.tcl
# Settings of ECO eco1
# ----------------------------------------------------------------------------


# Drive of the new logic: sizes tried in order for a cell whose fanout
# exceeds eco1_fanout_strong, and a buffer for eco1_fanout_buffer or more
# new loads on an existing net
set eco1_prefix           eco1
set eco1_fanout_strong    4
set eco1_strong_sizes     {4 3 2}
set eco1_fanout_buffer    4
set eco1_buffer           BUFx4_ASAP7_75t_L
