# scan clock, taken into the core and configuration trees by the root muxes and into each line root by its partition
# The partitions' timing views are written in functional mode, where the line registers hang on the line clock pin,
# so the scan clock also enters on the line clock pins to reach them.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk line_clk*}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode, with every root on scan_clk
# scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file macro has a typical view only, so it is derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# The drivers are left out where the block's timing views are written, since the integrator times its own.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port, scan or functional, with 3 ns of the 10 ns scan period outside
set inputs [get_ports -filter "direction == input" {scan_en scan_in[*] fab_* axi_* lrx*}]
set framer_outputs [get_ports {lrx*_req lrx*_req_chan[*] lrx*_flush ltx*}]
set outputs [get_ports -filter "direction == output" {scan_out[*] fab_* axi_*}]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# The framer buses leave the partitions' line registers, which the partitions' views clock from their line clock
# pins, where scan_clk has no tree at this level, about 250 ps before this level's own registers. They count from
# the clock's edge at the pins.
set_output_delay -clock scan_clk -max 3000 $framer_outputs
set_output_delay -clock scan_clk -min 0 $framer_outputs

# The raw resets are asynchronous at the pins. Each reaches only the first stage of its synchronizer, here or in its
# partition, so one scan period bounds it and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n line_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n line_rst_n*}]
