source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global

stitch_scan_chains 8 $::env(REPORTS_DIR)/scan_chains.txt

save_stage 4_scan
