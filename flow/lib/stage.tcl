# One mode for each file of MODE_SDC_FILES, at each corner of ::stage_corners, as sign-off times them; else the
# functional constraints alone. Behind the clock tree (::clock_tree_built 1), the port budgets count from the
# registers' mean clock arrival.
proc stage_modes {} {
  if {![info exists ::stage_corners] || ![info exists ::env(MODE_SDC_FILES)]} {
    return {}
  }
  set modes {}
  foreach file $::env(MODE_SDC_FILES) {
    dict set modes [file rootname [file tail $file]] $file
  }
  return $modes
}

# A list of modes narrows the stage's modes. Each mode has its scenes before its constraints are read, since the
# port budgets measure the tree at each of them.
proc apply_constraints {{only {}}} {
  set modes [stage_modes]
  if {[dict size $modes]} {
    set scenes {}
    foreach scene [sta::scenes] {
      lappend scenes [$scene name]
    }
    dict for {mode file} $modes {
      if {[llength $only] && $mode ni $only} {
        continue
      }
      set_mode $mode
      foreach corner $::stage_corners {
        if {"${mode}_$corner" ni $scenes} {
          define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $corner]
        }
      }
      read_constraints $file $mode
    }
    set_mode [lindex [dict keys $modes] 0]
  } else {
    read_constraints $::env(SDC_FILE)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_clock_wires

  # DFFHQx4 has no scan twin, and scan, gate and latch cells go in only by the flow's own steps
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DLL*}

  # 5% on-chip variation, as sign-off times it
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc load_stage {name {modes {}}} {
  read_db $::env(RESULTS_DIR)/$name.odb
  apply_constraints $modes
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

proc report_text {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# setup and hold at each corner: worst slack, total negative slack and failing endpoints, in ps
proc corner_slack {scene side} {
  set worst 1e30
  set total 0.0
  set count 0
  set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    incr count
  }
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return [format "%s %s: worst %.1f ps, total %.1f ps, %d endpoints fail" $scene \
    [dict get {max setup min hold} $side] $worst $total $count]
}

# after the clock tree: slack at each corner, the trees, and the worst paths
proc report_corner_timing {name} {
  set reports $::env(REPORTS_DIR)
  set lines {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      lappend lines [corner_slack [$scene name] $side]
    }
  }
  set lines [concat $lines [clock_summary]]
  set file [open $reports/$name.summary w]
  puts $file [join $lines "\n"]
  close $file
  set skew [open $reports/$name.skew w]
  foreach mode [dict keys [stage_modes]] {
    set_mode $mode
    puts $skew "mode $mode"
    puts $skew [report_text {report_clock_skew -digits 1}]
  }
  if {![dict size [stage_modes]]} {
    puts $skew [report_text {report_clock_skew -digits 1}]
  }
  close $skew
  report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/$name.setup
  report_checks -path_delay min -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/$name.hold
  report_design_area > $reports/$name.area
  puts [exec cat $reports/$name.summary $reports/$name.skew $reports/$name.area]
}

# each instance's cell and place, and each net's pins, to find what an ECO touched
proc layout_state {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# nets whose pins changed, or whose cells were resized or moved since the state was taken
proc touched_nets {state} {
  lassign $state cells nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set changed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] != $now} {
        set changed 1
      }
    }
    if {$changed || ![dict exists $nets $name] || [dict get $nets $name] != [lsort $pins]} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# cells that an ECO left as they were stay put in legalisation
proc lock_unchanged {state status} {
  set cells [lindex $state 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] == [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

# Every row is filled, decaps first. Each threshold has its own fillers, whose implant matches their neighbours'.
proc fill_rows {} {
  set fillers {}
  foreach threshold {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$threshold
    }
  }
  filler_placement $fillers
  global_connect
}

# A round of repair on a routed layout, timed with the parasitics at hand: cells are resized and added between the
# cells that stay, and only the nets they touch lose their wires and are routed again.
proc repair_routed {name setup_margin hold_margin} {
  remove_fillers
  set state [layout_state]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  lock_unchanged $state LOCKED
  detailed_placement
  lock_unchanged $state PLACED
  set touched [touched_nets $state]
  foreach net $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$name: [llength $touched] nets to route again"
  global_route -end_incremental

  fill_rows
  check_placement -verbose
  set reports $::env(REPORTS_DIR)
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/$name.drc -verbose 1
  check_antennas -report_file $reports/$name.antenna
}

# parasitics for each scene, from a file for each corner
proc read_corner_parasitics {files} {
  foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] [dict get $files $corner]
  }
}
