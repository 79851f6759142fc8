source [file join [file dirname [info script]] setup.tcl]

# one corner a session, since with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/5_place.odb

# the top times the partition's pins with its own drivers, so the constraints leave theirs out
set ::block_views 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name lupine_port_$corner $::env(RESULTS_DIR)/lupine_port_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lupine_port.lef
}
