source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# the chains, lockups and scan_en pull cells a little; the placer moves them in place
global_placement -incremental -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# a buffer at each port that switches, beside its pin
buffer_ports

# buffer_ports skips scan_en, which the functional constraints hold by case analysis, and a dozen scan enable pins
# then hung on the port itself and missed hold in shift. Its buffer is placed by hand and kept its only load.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -location [list $x $y] \
  -buffer_name input_scan_en_buffer -net_name input_scan_en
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

