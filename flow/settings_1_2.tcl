# Version 1.2 build settings

# Scan chains follow the clock branches, so that most links launch and capture on one leaf.
set scan_order branch

# Leaf clusters of up to 20 registers within 30 um, against about 10 with the builder's
# defaults. That halves the leaf buffers, and the registers' spread at SS stays near 30 ps.
set clock_tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 30}

# The kit's hold buffers, for hold repair alone
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Spare cells, placed after the clock tree
set spare_fraction 0.01
