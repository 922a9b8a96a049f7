# Functional ECO: the patch on the routed layout

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/scan.tcl

# Apply the patch and route what it touched
set stage $::env(ECO_STAGE)
eco_round [list source $::env(FLOW_DIR)/function_eco_edits.tcl] $build/reports/${stage}_patch_drc.rpt
check_antennas -report_file $build/reports/${stage}_patch_antenna.rpt
check_placement
check_rows_filled
check_supplies
save_stage ${stage}_patch
