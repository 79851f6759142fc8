source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A buffer at each port that switches, beside its pin. Clock inputs and inputs that the constraints hold constant
# get theirs one by one, the clocks a strong one.
estimate_parasitics -placement
buffer_ports
buffer_remaining_inputs BUFx4f_ASAP7_75t_SL $trunk_buffer
repair_design
repair_timing -setup
buffer_remaining_inputs BUFx4f_ASAP7_75t_SL $trunk_buffer _place
detailed_placement
optimize_mirroring
check_placement -verbose

# repair cells join the grid, then the stage checks
global_connect
check_supplies
check_macros
check_constrained $::env(REPORTS_DIR)/5_place.constraints

report_stage_timing 5_place

# crossbar and read path: partitions' write pins, bank macros in and out, partitions' read data pins
set memories [get_cells -filter "ref_name == fakeregfile_128x64" *]
set partitions [get_cells -filter "ref_name == lupine_port" *]
set write_pins {}
set read_pins {}
foreach partition $partitions {
  set write_pins [concat $write_pins [get_pins [get_full_name $partition]/wr_*]]
  set read_pins [concat $read_pins [get_pins [get_full_name $partition]/rd_data*]]
}
set file [open $::env(REPORTS_DIR)/5_place.band w]
foreach {label selection} [list \
    "from the partitions' write pins" [list -from $write_pins] \
    "into the bank macros" [list -to [get_pins -of_objects $memories -filter "direction == input"]] \
    "out of the bank macros" [list -from [get_pins -of_objects $memories -filter "direction == output"]] \
    "into the partitions' read data pins" [list -to $read_pins]] {
  puts $file $label
  summarize_paths $file [find_timing_paths -path_delay max {*}$selection -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
}
close $file
puts [exec cat $::env(REPORTS_DIR)/5_place.band]
save_stage 5_place
