# ecmp_partition clock tree

# Hang the macro clock gates on the register tree
set macro_clocks [detach_gated_macro_clocks]
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets
attach_macro_clocks $macro_clocks ICGx4_ASAP7_75t_R 1
