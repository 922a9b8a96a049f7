# Placement case: enable tree kept
# Timing repair may not remove the enable tree's buffers, which moves the placement a little.
set enable_tree_kept 1
