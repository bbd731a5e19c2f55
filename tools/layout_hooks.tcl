# Layout steps that need the layout tool's own options, sourced by the flow
# scripts through LAYOUT_HOOKS

# Clock tree with a skew bound. Without the bound the tree builder spends
# skew on timing and clocked the partition's SRAMs 0.7 ns early.
proc build_clock_tree {cluster_size buffer_distance max_skew} {
    clock_tree_synthesis -sink_clustering_size $cluster_size \
        -distance_between_buffers $buffer_distance -max_skew $max_skew
}

# Price of speed in timing repair. At the default the ECO's setup repair
# stopped 0.1 ns short of its margin on the partition, because further
# steps gained less than their area cost; an ECO touches few cells and the
# core has room, so it repairs at a higher price.
proc favour_timing_over_area {} {
    set_opt_config -area_per_period 20
}
