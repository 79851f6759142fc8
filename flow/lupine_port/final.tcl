set stage_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

# the repaired layout, or the ECO's
set ::clock_tree_built 1
load_stage $::env(FINAL_SOURCE)

set reports $::env(REPORTS_DIR)
write_scan_chains $reports/scan_chains.tsv

# extraction drops the router's patches: the database and the DEF are written first
save_stage final
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_corner_timing final
