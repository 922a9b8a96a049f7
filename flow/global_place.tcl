# Global placement and scan stitching

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
stitch_scan_chains

# Check the placed design as CI does
connect_supplies
check_macros
check_supplies unplaced
check_constraints
save_stage 3_global_place
