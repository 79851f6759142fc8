source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# the chains, lockups and scan_en pull cells a little; the placer moves them in place
global_placement -incremental -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# a buffer at each port that switches, beside its pin. The scan_en port keeps its buffer as its only load: with
# the port net left free, setup repair hung a dozen enable pins on the port itself, and they missed hold in shift
buffer_ports
set_dont_touch [get_nets scan_en]
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# repair cells join the grid, then the stage checks
global_connect
check_supplies
check_macros
check_constrained $::env(REPORTS_DIR)/5_place.constraints

report_stage_timing 5_place
save_stage 5_place

