set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 6_cts
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $::env(REPORTS_DIR)
global_route -congestion_report_file $reports/7_route_global.congestion -verbose
estimate_parasitics -global_routing
refresh_port_budgets
report_corner_timing 7_route_global

# Repairs move and add cells; the routes of the nets they touch are redone at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
buffer_remaining_inputs BUFx4f_ASAP7_75t_SL $trunk_buffer _route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_route_repaired.congestion

# rows are filled before detailed routing, so that the router sees the decaps' metal
fill_rows
check_placement -verbose

# M1 carries only the ways into the cells' pins; the kit's technology has no antenna rules, and the check stays
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/7_route.drc -verbose 1
repair_antennas
check_antennas -report_file $reports/7_route.antenna

global_connect
check_supplies
save_stage 7_route
