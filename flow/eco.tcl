# ECO round

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

# Time the routed design on the sign-off parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Apply the edits, keeping every unchanged cell where it stands
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Reroute what the edits touched
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt
fill_rows
connect_supplies
check_supplies
save_stage 7_eco
