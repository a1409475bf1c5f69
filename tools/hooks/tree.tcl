# The macro buffers change the tree, after which setup repair leaves it alone unless the tree is taken up
# again with its skew limit.
clock_tree_synthesis -keep_tree -max_skew $::clock_max_skew -apply_ndr none
