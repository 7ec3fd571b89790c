# ecmp_partition clock tree

# Build the tree, macro clock gates on the register tree
build_clock_tree
