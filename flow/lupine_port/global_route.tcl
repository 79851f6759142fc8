set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_cts
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set reports $::env(REPORTS_DIR)
global_route -congestion_report_file $reports/7_global_route.congestion -verbose
estimate_parasitics -global_routing
report_corner_timing 7_global_route_first

# Repairs move and add cells; the routes of the nets they touch are redone at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_global_route_repaired.congestion

global_connect
estimate_parasitics -global_routing
report_corner_timing 7_global_route
save_stage 7_global_route
write_global_route_segments $::env(RESULTS_DIR)/7_global_route.segments
