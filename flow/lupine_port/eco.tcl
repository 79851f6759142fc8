set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

# the repaired layout, timed with sign-off's own parasitics of it
set ::clock_tree_built 1
load_stage $::env(ECO_SOURCE)
set_routing_layers -signal M2-M6 -clock M4-M6
set folder $::env(ECO_PARASITICS)
read_corner_parasitics [dict create slow $folder/SS.spef typical $folder/TT.spef fast $folder/FF.spef]
report_corner_timing 10_eco_signoff

repair_routed 10_eco 0 5
save_stage 10_eco
