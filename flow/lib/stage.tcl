proc apply_constraints {} {
  read_constraints $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # DFFHQx4 has no scan twin, and scan, gate and latch cells go in only by the flow's own steps
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DLL*}

  # slow corner with 5% on-chip variation, as sign-off times it
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  apply_constraints
}

proc save_stage {name} {
  set results $::env(RESULTS_DIR)
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

proc report_stage_timing {name} {
  set reports $::env(REPORTS_DIR)
  estimate_parasitics -placement
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set file [open $reports/$name.summary w]
  puts $file [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]

  summarize_paths $file [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  close $file
  report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/$name.setup
  report_design_area > $reports/$name.area
  puts [exec cat $reports/$name.summary]
}

# slack, logic depth, start and end of each path
proc summarize_paths {file path_ends} {
  foreach path_end $path_ends {
    set depth 0
    foreach point [lrange [get_property $path_end points] 1 end] {
      if {[get_property [get_property $point pin] direction] == "output"} {
        incr depth
      }
    }
    puts $file [format "%8.1f  %3d  %s -> %s" [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
