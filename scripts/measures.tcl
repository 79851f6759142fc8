set measure_name measures
source [file join [file dirname [info script]] measure_design.tcl]

set design [measure_env MEASURE_DESIGN required]
set platform [measure_env PLATFORM_DIR required]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [measure_env MEASURE_LEFS] {
  read_lef [measure_file $lef]
}
read_def [measure_file [measure_env MEASURE_DEF required]]
set block [ord::get_db_block]
if {[$block getName] != $design} {
  measure_fail "the layout holds [$block getName], not $design"
}
set micron [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "measures: FAIL $message"
}
proc pass {message} {
  puts "measures: pass $message"
}

# cells: physical cells (taps, fill, decap) apart, and the hardened blocks and macros
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set block_area 0.0
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    if {$name == "lupine_port"} {
      lappend partitions $inst
    } else {
      lappend memories $inst
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    fail "cells: $name is no kit cell of a known threshold"
    continue
  }
  dict incr counts $flavor
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
if {$logic == 0} {
  measure_fail "the layout holds no logic cells"
}

# utilization: standard cell area, taps included, against the core less the blocks
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * $cell_area / ($core_area - $block_area)}]
set utilization_max [measure_env UTILIZATION_MAX 58]
set line [format "utilization: %.1f%% (cell area %.0f um2, core %.0f um2 less %.0f um2 of blocks)" $utilization \
  $cell_area $core_area $block_area]
if {$design == "lupine_port" && $utilization > $utilization_max} {
  fail "$line, limit $utilization_max%"
} else {
  pass $line
}

# threshold share of the logic cells
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set slvt_max [measure_env SLVT_MAX 35]
set line [format "SLVT share: %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" $share $logic [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL]]
if {$share > $slvt_max} {
  fail "$line, limit $slvt_max%"
} else {
  pass $line
}

# channels: the gap to the nearest partition beside each partition in its row
if {[llength $partitions]} {
  set channel_max [measure_env CHANNEL_MAX 12]
  set widest 0.0
  set gaps {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set nearest ""
    foreach other $partitions {
      set other_box [$other getBBox]
      if {$other == $inst || [$other_box xMin] < [$box xMax]
          || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set gap [expr {double([$other_box xMin] - [$box xMax]) / $micron}]
      if {$nearest == "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [$other getName]]
      }
    }
    if {$nearest == ""} {
      continue
    }
    lassign $nearest gap other
    lappend gaps [format "%s-%s %.2f" [$inst getName] $other $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_max} {
      fail [format "channels: %.2f um between %s and %s, limit %s um" $gap [$inst getName] $other $channel_max]
    }
  }
  if {![llength $gaps]} {
    fail "channels: no two partitions stand side by side"
  } else {
    puts "measures: channels [join $gaps {, }] um"
    if {$widest <= $channel_max} {
      pass [format "channels: %d between partitions, %.2f um at most" [llength $gaps] $widest]
    }
  }
}

# static IR drop at the power corner, from the cells' power with the stated activity
set corner [measure_env MEASURE_CORNER typical]
puts "measures: reading the $corner libraries after [elapsed]"
read_corner $corner
set ::clock_tree_built [measure_env MEASURE_TREE 0]
read_sdc [measure_file [measure_env MEASURE_SDC required]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef [measure_env MEASURE_SPEF]
if {$spef != ""} {
  read_spef [measure_file $spef]
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set activity [measure_env POWER_ACTIVITY 0.2]
set_power_activity -input -activity $activity
set_power_activity -input_port scan_en -activity 0
set_power_activity -input_port scan_mode -activity 0

# macros take their Liberty power and the sign-off allowance, partitions their own level's total
set macro_mw [measure_env MACRO_MW 2.0]
set block_power [measure_env MEASURE_BLOCK_POWER]
set partition_watts 0.0
if {[llength $partitions]} {
  if {$block_power == ""} {
    measure_fail "MEASURE_BLOCK_POWER names no partition power report"
  }
  set file [open [measure_file $block_power]]
  set partition_watts [lindex [read $file] 0]
  close $file
}
puts "measures: power after [elapsed]"
with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  measure_fail "report_power gave no total"
}
foreach inst $memories {
  with_output_to_variable macro_text [list report_power -instances [get_cells [$inst getName]] -digits 9]
  set macro_watts 0.0
  regexp -line "^\\s*(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+[$inst getName]\\s*$" $macro_text -> - - - macro_watts
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_watts + $macro_mw * 1e-3}]
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
}
set level_watts [expr {$total + [llength $memories] * $macro_mw * 1e-3 + [llength $partitions] * $partition_watts}]
puts [format "measures: power %.2f mW at %s (cells %.2f mW, %d macros with %.1f mW each added, %d partitions at %.2f mW), input activity %s, parasitics %s" \
  [expr {$level_watts * 1e3}] $corner [expr {$total * 1e3}] [llength $memories] $macro_mw [llength $partitions] \
  [expr {$partition_watts * 1e3}] $activity $parasitics]
set power_out [measure_env MEASURE_POWER_OUT]
if {$power_out != ""} {
  set file [open $power_out w]
  puts $file $level_watts
  close $file
}

set volts [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set ir_max [measure_env IR_MAX_PCT required]
set source_type [measure_env IR_SOURCE FULL]
set out [measure_env MEASURE_OUT required]
file mkdir $out
foreach {net supply} [list VDD $volts VSS 0.0] {
  if {[$block findNet $net] == "NULL"} {
    fail "ir: no net $net"
    continue
  }
  set_pdnsim_net_voltage -net $net -voltage $supply
  set voltages $out/$net.voltage.csv
  file delete $voltages
  puts "measures: analysing $net after [elapsed]"
  analyze_power_grid -net $net -source_type $source_type -voltage_file $voltages -error_file $out/$net.errors
  if {![file exists $voltages]} {
    fail "ir: the analysis of $net wrote no voltages"
    continue
  }
  set file [open $voltages]
  set worst 0.0
  set nodes 0
  gets $file
  while {[gets $file row] >= 0} {
    set value [lindex [split $row ,] end]
    if {![string is double -strict $value]} {
      continue
    }
    incr nodes
    set worst [expr {max($worst, abs($value - $supply))}]
  }
  close $file
  set percent [expr {100.0 * $worst / $volts}]
  set line [format "ir: %s drops %.2f mV at worst over %d nodes, %.3f%% of %.2f V, sources %s" $net \
    [expr {$worst * 1e3}] $nodes $percent $volts $source_type]
  if {$nodes == 0} {
    fail "ir: $net has no nodes in $voltages"
  } elseif {$percent > $ir_max} {
    fail "$line, limit $ir_max%"
  } else {
    pass "$line, limit $ir_max%"
  }
}

if {$failures} {
  puts "measures $design: FAIL, $failures failures"
  exit 1
}
puts "measures $design: PASS after [elapsed]"
exit 0
