set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# the layout that sign-off judged, timed with sign-off's own parasitics of it
load_stage $::env(ECO_SOURCE)
set_routing_layers -signal M2-M7 -clock M4-M7
set folder $::env(ECO_PARASITICS)
read_corner_parasitics [dict create slow $folder/SS.spef typical $folder/TT.spef fast $folder/FF.spef]
refresh_port_budgets
report_corner_timing 9_eco_signoff

# Repairs resize and add cells between the fixed ones, and only the nets they touch lose their wires. The trunk,
# the pads and the gates stay as they are.
remove_fillers
set state [layout_state]
global_route -start_incremental
repair_design
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 5} {
  repair_timing -setup -setup_margin 5 -skip_cell_moves
}
repair_timing -hold -hold_margin 10 -skip_cell_moves
repair_design
buffer_remaining_inputs BUFx4f_ASAP7_75t_SL $trunk_buffer _signoff_eco
lock_unchanged $state LOCKED
detailed_placement
lock_unchanged $state PLACED
fill_rows
check_placement -verbose
route_touched_nets $state 9_eco
check_antennas -report_file $::env(REPORTS_DIR)/9_eco.antenna

global_connect
check_supplies
save_stage 9_eco
