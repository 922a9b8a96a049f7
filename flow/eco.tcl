# ECO round

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/scan.tcl

# Time the routed design on the sign-off parasitics, where the edits need timing
if {$::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
  read_constraints
  report_stage_timing eco_start
}

# Apply the edits and route what they touched
eco_round [list source $::env(ECO_EDITS)] $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antenna.rpt
check_placement
check_rows_filled
check_supplies
save_stage 7_eco
