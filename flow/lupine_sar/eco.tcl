set stage_corners {slow typical fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# the routed layout, timed on its extracted wires
load_stage 7_route
set_routing_layers -signal M2-M7 -clock M4-M7
extract_wires $::env(RESULTS_DIR)/8_eco_routed.spef
refresh_port_budgets
report_corner_timing 8_eco_routed

report_clock_regions $::env(REPORTS_DIR)/8_eco_routed.clock

# The routed clock wires take about half the delay that the placement's estimate gave them, so the pads are set
# again on the extracted wires, with their new cells between the fixed ones.
remove_fillers
set state [layout_state]
global_route -start_incremental
lock_unchanged $state LOCKED

# Gated branches whose last register passes 552 ps at the slow corner get an SLVT gate of twice the drive. Their
# routed wires put up to 26 ps on them that the tree's estimate did not show, past the window's end of 560 ps;
# the same swap on every gate before the tree widened the routed spread instead.
set late_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R"} {
    set sinks [clock_sinks [output_net $inst]]
    if {[llength $sinks] && [lindex [spread [arrivals $sinks slow]] 1] > 552.0} {
      lappend late_gates $inst
    }
  }
}
foreach gate $late_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  $gate setPlacementStatus PLACED
}
puts "eco: [llength $late_gates] late clock gates swapped"
detailed_placement

balance_clock_pads 3 {}
lock_unchanged $state PLACED
route_touched_nets $state
extract_wires $::env(RESULTS_DIR)/8_eco_balanced.spef
refresh_port_budgets
report_clock_regions $::env(REPORTS_DIR)/8_eco.clock

# Repairs resize and add cells between the fixed ones; only the nets they touch lose their wires, and the trunk,
# the pads and the gates stay as they are. Setup is repaired only where it fails, since a repair of met paths
# resizes thousands of cells.
set state [layout_state]
global_route -start_incremental
repair_design
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 5} {
  repair_timing -setup -setup_margin 5 -skip_cell_moves
}
repair_timing -hold -hold_margin 10 -skip_cell_moves

# the setup repair sizes cells down for area, which left 24 pins over the slew limit of 320 ps
repair_design
buffer_remaining_inputs BUFx4f_ASAP7_75t_SL $trunk_buffer _eco
lock_unchanged $state LOCKED
detailed_placement
lock_unchanged $state PLACED
fill_rows
check_placement -verbose
route_touched_nets $state
check_antennas -report_file $::env(REPORTS_DIR)/8_eco.antenna

# Sign-off holds every clock pin to 60 ps of slew at the typical corner. Where a router's detour left a leaf net's far
# registers over 54 ps (63.8 ps at sign-off on route-7, behind a 70 um detour), a copy of the net's driver beside
# them takes them over at the same level of the tree (a buffer in series put 84 ps of skew on a hold path).
extract_wires $::env(RESULTS_DIR)/8_eco_repaired.spef
refresh_port_budgets
set state [layout_state]
if {[buffer_slow_clock_pins 54.0 typical BUFx6f_ASAP7_75t_SL]} {
  remove_fillers
  global_route -start_incremental
  lock_unchanged $state LOCKED
  detailed_placement
  lock_unchanged $state PLACED
  fill_rows
  check_placement -verbose
  route_touched_nets $state
}

# The guard's copies clock their registers early, and rerouted nets can take detours, so a last round repairs what
# the extracted layout still misses (route-15: hold -5.0 ps at FF behind a copy, setup -12.8 ps on a read path
# whose rerouted wire put 178 ps of slew on a buffer).
extract_wires $::env(RESULTS_DIR)/8_eco_guarded.spef
refresh_port_budgets
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup %.1f ps, hold %.1f ps after the slew guard" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  set state [layout_state]
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 5 -skip_cell_moves
  }
  repair_timing -hold -hold_margin 5 -skip_cell_moves
  lock_unchanged $state LOCKED
  detailed_placement
  lock_unchanged $state PLACED
  fill_rows
  check_placement -verbose
  route_touched_nets $state
}

global_connect
check_supplies
save_stage 8_eco
