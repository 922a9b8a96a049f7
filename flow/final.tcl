# Final database

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

# Fill what an ECO left open and check that every row is full
filler_placement $filler_cells
connect_supplies
check_placement
check_rows_filled
check_supplies

# Check the wires once more
drt::check_drc -output_file $build/reports/final_drc.rpt
if {[file size $build/reports/final_drc.rpt] > 0} {
  error "final: the router's check finds violations, listed in $build/reports/final_drc.rpt"
}
if {[check_antennas -report_file $build/reports/final_antenna.rpt] > 0} {
  error "final: antenna violations, listed in $build/reports/final_antenna.rpt"
}

# Write the final views before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the parasitics for the timing report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
