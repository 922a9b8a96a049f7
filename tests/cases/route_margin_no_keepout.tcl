# Bad case: the placement that gave 37 violations, without the M5 strips inside the pin columns
set enable_tree_kept 1
set setup_margin 80
set hold_margin 5
set pin_column_keepout 0
