set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

# the tree is built for the functional clocks; scan_clk, on the same nets, follows them in shift mode
load_stage 5_place func
set_routing_layers -signal M2-M6 -clock M4-M6

# A tree of BUFx12-class buffers on M5. The skew bound leaves 10 ps of the core clock's 60 for routing.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 50
report_cts -out_file $::env(REPORTS_DIR)/6_cts.tree
drive_clock_input scan_clk BUFx16f_ASAP7_75t_SL 200

# the port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
apply_constraints
estimate_parasitics -placement
report_corner_timing 6_cts_tree

# Hold keeps 10 ps at every corner and mode, for the top's wires and the difference to flat timing.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect
check_supplies
report_corner_timing 6_cts
save_stage 6_cts
