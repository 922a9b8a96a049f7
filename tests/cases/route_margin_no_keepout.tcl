# Bad case: the enable tree kept, without the M5 strips inside the pin columns
set enable_tree_kept 1
set pin_column_keepout 0
