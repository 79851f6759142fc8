set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 7_global_route
set_routing_layers -signal M2-M6 -clock M4-M6
read_global_route_segments $::env(RESULTS_DIR)/7_global_route.segments

# rows are filled before detailed routing, so that the router sees the decaps' metal
fill_rows
check_placement -verbose

# M1 carries only the ways into the cells' pins, under the M1 and M2 rails
set reports $::env(REPORTS_DIR)
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/8_route.drc -verbose 1
check_antennas -report_file $reports/8_route.antenna

# extraction drops the router's patches: the database is written first
save_stage 8_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_route.spef
