set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

# the routed layout with its extracted parasitics at every corner, which the kit's one set of rules serves
set ::clock_tree_built 1
load_stage 8_route
set_routing_layers -signal M2-M6 -clock M4-M6
set parasitics $::env(RESULTS_DIR)/8_route.spef
read_corner_parasitics [dict create slow $parasitics typical $parasitics fast $parasitics]
report_corner_timing 9_repair_routed

# Hold keeps 5 ps at every corner for the difference to sign-off's extraction.
repair_routed 9_repair 0 5
save_stage 9_repair
