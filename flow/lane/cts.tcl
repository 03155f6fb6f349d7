# ----------------------------------------------------------------------------
# cts.tcl
# Lane clock tree over registers and SRAMs
# ----------------------------------------------------------------------------

# The SRAMs stay on the clock net. The tree builder balances their clock
# pins with the registers (within 10 ps at SS), which a tree hung on the
# register leaves after the build did not: there they came 30 ps late, and
# the nearest leaf could lie behind a clock gate.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$cts_args
