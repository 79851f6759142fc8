# core clock, from the top's regional gate. The top feeds the scan_clk port from the same gate, so in functional mode
# that port carries the core clock too. Synthesis (::synthesis set) takes the core_clk port alone: it does not stop a
# clock at the line clock mux that scan_mode holds, and with the core clock on scan_clk the line registers, clocked
# by both, lost their clock gates (54,232 cells against 41,727, with the same 22,487 registers).
if {[info exists ::synthesis]} {
  create_clock -name core_clk -period 888.9 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 888.9 [get_ports {core_clk scan_clk}]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# line clock, from this port's framer
create_clock -name line_clk -period 1221.4 [get_ports line_clk]
set_clock_uncertainty -setup 37 [get_clocks line_clk]
set_clock_uncertainty -hold 8 [get_clocks line_clk]

# functional mode, with the line clock root on line_clk and scan shift off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set line [at_mean_arrival line_clk]

# framer buses, with the top's 550/490 ps and 30 ps for its port buffer and edge wire
set framer_inputs [get_ports {lrx_flush_ack lrx_valid lrx_first lrx_empty lrx_data[*]}]
set framer_outputs [get_ports {lrx_req lrx_req_chan[*] lrx_flush ltx_*}]
set_input_delay {*}$line -max 580 $framer_inputs
set_input_delay {*}$line -min 0 $framer_inputs
set_output_delay {*}$line -max 520 $framer_outputs
set_output_delay {*}$line -min 0 $framer_outputs

# fabric links, with the top's 445/445 ps and 30 ps for its port buffer and edge wire
set fabric_inputs [get_ports {ftx_credit ftx_up frx_valid frx_first frx_data[*] frx_hdr[*]}]
set fabric_outputs [get_ports {ftx_valid ftx_first ftx_data[*] ftx_hdr[*] frx_credit frx_up}]
set_input_delay {*}$core -max 475 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 475 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# reorder buffer, configuration bus and slot counter on the band side, with 500 ps for the top's register and wire
set band_inputs [get_ports {rd_data[*] csr_valid csr_write csr_addr[*] csr_wdata[*] slot_*}]
set band_outputs [get_ports {wr_* rd_valid rd_pos[*] rd_entry[*] csr_ready csr_rdata[*] csr_error}]
set_input_delay {*}$core -max 500 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set_output_delay {*}$core -max 500 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# The reset comes from the port-active register beside this partition's regional gate. Its 300 ps outside leave the
# rest of the period for the fan-out to every core register.
set_input_delay {*}$core -max 300 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Scan chains enter and leave on the band side, and carry nothing while scan_en is 0. Each chain shifts on one clock
# tree, and its two ports are timed on that tree's clock, so that no port path crosses between the clocks. Before the
# chains are stitched, the ports drive nothing and take the core clock.
set line_pins {}
foreach pin [all_registers -clock line_clk -data_pins] {
  dict set line_pins [get_full_name $pin] 1
}
set core_scan_inputs {}
set line_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  set line_chain 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $line_pins [get_full_name $pin]]} {
      set line_chain 1
    }
  }
  if {$line_chain} {
    lappend line_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}
set line_clock_pins {}
foreach pin [all_registers -clock line_clk -clock_pins] {
  dict set line_clock_pins [get_full_name $pin] 1
}
set core_scan_outputs {}
set line_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  set line_chain 0
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $line_clock_pins [get_full_name $pin]]} {
      set line_chain 1
    }
  }
  if {$line_chain} {
    lappend line_scan_outputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
if {[llength $line_scan_inputs]} {
  set_input_delay {*}$line -max 500 $line_scan_inputs
  set_input_delay {*}$line -min 0 $line_scan_inputs
}
if {[llength $line_scan_outputs]} {
  set_output_delay {*}$line -max 500 $line_scan_outputs
  set_output_delay {*}$line -min 0 $line_scan_outputs
}

# The raw line reset is asynchronous at the pin and reaches only the first stage of its synchronizer, so one line
# period bounds it and hold is not checked.
set_max_delay 1221.4 -ignore_clock_latency -from [get_ports line_rst_n]
set_false_path -hold -from [get_ports line_rst_n]

# The core and line clocks are asynchronous. Only synchronized levels, Gray-coded pointers and FIFO words cross, and
# a word is written before its pointer moves and read two far-side cycles later, so one core period bounds every
# crossing path and hold is not checked.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
