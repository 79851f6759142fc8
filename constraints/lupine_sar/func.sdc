# core clock, root of the trunk to the nine regional gates
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# configuration clock at half the core rate from the same source, rising edges aligned, so timed with core_clk
create_clock -name cfg_clk -period 1777.8 [get_ports cfg_clk]
set_clock_uncertainty -setup 53 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# line clocks, one from each port's framer, each reaching only its own partition
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name line_clk$port -period 1221.4 [get_ports line_clk$port]
  set_clock_uncertainty -setup 37 [get_clocks line_clk$port]
  set_clock_uncertainty -hold 8 [get_clocks line_clk$port]
}

# Each framer is clocked in step with the line registers of its partition, whose tree this level sees only in the
# partition's timing view, so its bus counts from a virtual clock that arrives with them, as the partition's own
# constraints count it from their mean arrival. Synthesis, where the partition has no view yet, takes 0.
source [file join [file dirname [info script]] views.tcl]
set line_insertion [block_clock_insertion lupine_port line_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name line_clk${port}_framer -period 1221.4
  set_clock_latency -source $line_insertion [get_clocks line_clk${port}_framer]
  set_clock_uncertainty -setup 37 [get_clocks line_clk${port}_framer]
  set_clock_uncertainty -hold 8 [get_clocks line_clk${port}_framer]
}

# functional mode, with the core and configuration roots on their own clocks and scan shift off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg -max 710 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 710 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# fabric links and frame sync
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core -max 445 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 445 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# framer buses, each on its framer's clock
foreach port {0 1 2 3 4 5 6 7} {
  set line [list -clock line_clk${port}_framer]
  set framer_inputs [get_ports -filter "direction == input" lrx${port}_*]
  set framer_outputs [get_ports "lrx${port}_req lrx${port}_req_chan[*] lrx${port}_flush ltx${port}_*"]
  set_input_delay {*}$line -max 550 $framer_inputs
  set_input_delay {*}$line -min 0 $framer_inputs
  set_output_delay {*}$line -max 490 $framer_outputs
  set_output_delay {*}$line -min 0 $framer_outputs
}

# scan chains enter and leave on the west edge, and carry nothing while scan_en is 0
set_input_delay {*}$core -max 445 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Nothing reads a partition's chain input while scan_en is 0, and shift mode times it whole. Chains 5 to 7 run
# through the partitions' line clock registers. A lockup on the core clock stands between every two partitions of a
# chain, so every path into a chain input starts on the core clock, and those into line clock registers are the
# crossings bounded below. One core period bounds every chain input.
set_max_delay 888.9 -ignore_clock_latency -to [get_pins {u_port*/scan_in[*]}]

# A scan output shows the last register of its chain, which runs from the far partition across the band to this
# edge. Nothing samples it while scan_en holds the chains in functional mode, so only its hold is checked here, and
# shift mode times it whole.
set_false_path -setup -to [get_ports {scan_out[*]}]

# The core and line clocks are asynchronous. At this level they meet only where a scan chain passes between a
# partition's line clock registers and the lockup latches, registers and scan pins on the core clock. These are shift
# paths, which scan_en holds still in functional mode, so a bound keeps them finite and hold is not checked. Into a
# lockup, the partition's line clock registers reach it through the delay cells that shift mode's hold needs there
# (the partition's views clock those registers from its line clock pin, where scan_clk has no tree at this level,
# well ahead of the lockup on the core tree), so that direction is bounded by two core periods.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk$port]
  set_max_delay 1777.8 -ignore_clock_latency -from [get_clocks line_clk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk$port]
  set_false_path -hold -from [get_clocks line_clk$port] -to [get_clocks core_clk]
}

# The raw resets are asynchronous at the pins. Each reaches only the first stage of its synchronizer, here or in its
# partition, so one period of that synchronizer's clock bounds it and hold is not checked.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_max_delay 1221.4 -ignore_clock_latency -from [get_ports line_rst_n*]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n line_rst_n*}]
