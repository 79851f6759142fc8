source [file join [file dirname [info script]] setup.tcl]

# one corner a session, since with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
read_db $::env(RESULTS_DIR)/$source.odb

# The top times the partition's pins with its own drivers, so the constraints leave theirs out. Clocks are
# propagated through the routed tree, with the extracted parasitics. Views of the placed partition, which the
# top's early run reads, have ideal clocks and estimated wires.
set ::block_views 1
if {$source == "final"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source == "final"} {
  read_spef $::env(RESULTS_DIR)/final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name lupine_port_$corner $views/lupine_port_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lupine_port.lef
}
