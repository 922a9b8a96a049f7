# Placement case: hold repaired to 10 ps
# Twice the flow's hold margin adds delay cells at the macro inputs, as a later hold ECO would.
set hold_margin 10
