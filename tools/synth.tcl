set top $env(SYN_TOP)
set out $env(SYN_OUT)
file mkdir $out

# slow corner, RVT first: the first library sets the time unit (ps)
foreach library $env(SYN_LIBS) {
  read_liberty $library
}
read_lef $env(SYN_LEFS)

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs one for every flop
set_dont_use $env(SYN_DONT_USE)

set_thread_count $env(SYN_THREADS)

# the partition stays a box at the top until its own views exist
set options {}
foreach module $env(SYN_BLACKBOX) {
  lappend options -blackbox $module
}
foreach parameter $env(SYN_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $env(SYN_FILES)

# registers keep their names and stored polarity until the outline is frozen
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the constraints leave out what synthesis cannot read as sign-off does (see the partition's core clock)
set ::synthesis 1
read_sdc -read_dir $env(SYN_SDC_DIR) $env(SYN_SDC)

# port budgets count from the registers' mean clock arrival, as sign-off times them, so the estimate must not
# add the depth of a clock tree at the ports
set_clock_latency 0 [all_clocks]

# clock gates that the source instantiates, regional and macro gates among them
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# storage enables become clock gates, each driving up to 16 registers without a tree of its own
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 16

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# the equivalence check reads the gates as enables by these hints, which include the stages
write_hints $out/hints
