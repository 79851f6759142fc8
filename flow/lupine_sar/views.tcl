source [file join [file dirname [info script]] setup.tcl]

# one corner a session, since with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
read_db $::env(RESULTS_DIR)/final.odb

# The integrator times the block's pins with its own drivers, so the constraints leave the top's out. Clocks are
# propagated through the routed tree, with the extracted parasitics read before the budgets count from them.
set ::block_views 1
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/final.spef
read_constraints $::env(SDC_FILE)

file mkdir $views
write_timing_model -library_name lupine_sar_$corner $views/lupine_sar_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lupine_sar.lef
}
