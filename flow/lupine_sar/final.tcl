set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# the ECO's layout where sign-off's parasitics called for one
load_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "8_eco"}]
check_placement -verbose
check_supplies
check_macros
write_top_chains 8 $::env(REPORTS_DIR)/final.chains

# extraction drops the router's patches: the database and the DEF are written first
save_stage final
extract_wires $::env(RESULTS_DIR)/final.spef
refresh_port_budgets
report_corner_timing final
report_clock_regions $::env(REPORTS_DIR)/final.clock
