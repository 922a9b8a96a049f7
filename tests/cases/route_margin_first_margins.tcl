# Placement case: the enable tree kept, at the first pass's repair margins
# Without the M5 strips this placement gave 37 violations at the macro pins.
set enable_tree_kept 1
set setup_margin 80
set hold_margin 5
