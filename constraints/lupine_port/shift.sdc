# scan clock, fed to the core clock pin by the top's root mux and muxed into the line clock root here
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode, with the line clock root on scan_clk
# scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The drivers are left out where the partition's timing views are written, since the top times its own.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port, scan or functional, with 3 ns of the 10 ns scan period outside
set inputs [get_ports -filter "direction == input" {scan_en scan_in[*] core_rst_n lrx_* ftx_credit ftx_up frx_* rd_data[*] csr_* slot_*}]
set outputs [all_outputs]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# The raw line reset is asynchronous at the pin and reaches only the first stage of its synchronizer, so one scan
# period bounds it and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports line_rst_n]
set_false_path -hold -from [get_ports line_rst_n]
