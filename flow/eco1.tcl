# First ECO: the functional patch on the routed derivative

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/scan.tcl

# Apply the patch and route what it touched
eco_round [list source $::env(FLOW_DIR)/eco1_patch.tcl] $build/reports/eco1_patch_drc.rpt
check_antennas -report_file $build/reports/eco1_patch_antenna.rpt
check_placement
check_rows_filled
check_supplies
save_stage eco1_patch
