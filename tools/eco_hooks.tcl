# Place-and-route tool's own options for the functional ECOs

# Keep every standing cell in place in setup repair, and pad in hold repair only the ends that miss
# the margin, not those that the tool finds narrow for coupling
set eco_setup_options {-skip_cell_moves}
set eco_hold_options {-hold_missed_only}
