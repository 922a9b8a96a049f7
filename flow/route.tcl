# Routing

set clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

# Route globally, keeping a quarter of each layer for detailed routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build/reports/congestion.rpt

# Repair on global routes, rerouting the nets that change
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental

# Route in detail and fill the rows
detailed_route -output_drc $build/reports/route_drc.rpt
fill_rows
check_placement
connect_supplies
check_supplies
save_stage 6_route
