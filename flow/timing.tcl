# Final timing of one mode

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

# Read the extracted parasitics for each corner
# The extraction rules have one model, which serves the slow and the fast corner alike. Read
# once for all corners, the fast corner's hold comes out a few picoseconds off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
read_constraints
report_stage_timing final_$::env(MODE)

# Keep the worst paths of each corner and side, and the electrical misses
set paths $build/reports/final_$::env(MODE)_paths.rpt
file delete -force $paths
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $paths
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $paths
