source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global

# the top's own segments go ahead of the partitions' chains, which the netlist already joins in port order
stitch_top_chains 8 $::env(REPORTS_DIR)/scan_chains.txt
puts "scan: [lock_block_chains scan_in* core_clk] lockup latches between partitions"
write_top_chains 8 $::env(REPORTS_DIR)/4_scan.chains

save_stage 4_scan
