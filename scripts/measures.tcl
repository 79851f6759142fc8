set measure_name measures
source [file join [file dirname [info script]] measure_design.tcl]

set design [measure_env MEASURE_DESIGN required]
set platform [measure_env PLATFORM_DIR required]
read_lef [measure_file $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [measure_file $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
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
set tech [ord::get_db_tech]

# {layer x y} feed points of a supply net in um, from the [power] table of a sign-off configuration
proc supply_sources {configuration net} {
  set file [open [measure_file $configuration]]
  set text [read $file]
  close $file
  if {![regexp -line -indices "^\\s*sources\\.$net\\s*=\\s*\\\[" $text found]} {
    if {[regexp -line "^\\s*sources\\.$net\\M" $text]} {
      measure_fail "ir: sources.$net in $configuration is no list of points"
    }
    return {}
  }
  set first [lindex $found 1]
  set depth 0
  for {set index $first} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\[" {incr depth}
      "\]" {incr depth -1}
    }
    if {$depth == 0} {
      break
    }
  }
  if {$depth} {
    measure_fail "ir: sources.$net in $configuration does not close"
  }
  set list [string range $text [expr {$first + 1}] [expr {$index - 1}]]
  set point {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
  set points {}
  foreach {- layer x y} [regexp -all -inline $point $list] {
    lappend points [list $layer $x $y]
  }
  set rest [string trim [regsub -all $point $list {}] " \t\n,"]
  if {$rest != "" || ![llength $points]} {
    measure_fail "ir: sources.$net in $configuration holds [llength $points] points and an entry that is none: [string range $rest 0 60]"
  }
  return $points
}

# {layer {x0 y0 x1 y1}} where a supply net is held at its voltage, in database units: a square of its strap's width
# at each feed point, or else the net's pin shapes on their highest layer. The solver drops a source that covers
# none of its nodes, which stand at the vias onto a strap, so a square without one is stretched along its strap to
# the nearest.
proc net_sources {net points} {
  global block tech
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend vias [list [[$via getTopLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  if {![llength $points]} {
    set top ""
    foreach pin $pins {
      set level [[$tech findLayer [lindex $pin 0]] getRoutingLevel]
      if {$top == "" || $level > [lindex $top 0]} {
        set top [list $level [lindex $pin 0]]
      }
    }
    if {$top == ""} {
      measure_fail "ir: [$net getName] has no pins and no feed points"
    }
    set shapes {}
    foreach pin $pins {
      if {[lindex $pin 0] == [lindex $top 1]} {
        lappend shapes [list [lindex $pin 0] [lrange $pin 1 4]]
      }
    }
    return $shapes
  }

  set micron [$block getDbUnitsPerMicron]
  set shapes {}
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]
    set under ""
    foreach wire [concat $wires $pins] {
      lassign $wire on low_x low_y high_x high_y
      if {$on == $layer && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
        set under $wire
        break
      }
    }
    if {$under == ""} {
      measure_fail "ir: the feed point $point lies on no $layer wire of [$net getName]"
    }
    lassign $under - low_x low_y high_x high_y
    set width [expr {min($high_x - $low_x, $high_y - $low_y)}]
    set box_low_x [expr {max($low_x, min($x - $width / 2, $high_x - $width))}]
    set box_low_y [expr {max($low_y, min($y - $width / 2, $high_y - $width))}]
    set box_high_x [expr {$box_low_x + $width}]
    set box_high_y [expr {$box_low_y + $width}]
    set nearest ""
    foreach via $vias {
      lassign $via on via_x via_y
      if {$on != $layer || $via_x < $low_x || $via_x > $high_x || $via_y < $low_y || $via_y > $high_y} {
        continue
      }
      set distance [expr {abs($via_x - $x) + abs($via_y - $y)}]
      if {$via_x >= $box_low_x && $via_x <= $box_high_x && $via_y >= $box_low_y && $via_y <= $box_high_y} {
        set nearest ""
        break
      }
      if {$nearest == "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $via_x $via_y]
      }
    }
    if {$nearest != ""} {
      lassign $nearest - via_x via_y
      set box_low_x [expr {min($box_low_x, $via_x - 1)}]
      set box_low_y [expr {min($box_low_y, $via_y - 1)}]
      set box_high_x [expr {max($box_high_x, $via_x + 1)}]
      set box_high_y [expr {max($box_high_y, $via_y + 1)}]
    }
    lappend shapes [list $layer [list $box_low_x $box_low_y $box_high_x $box_high_y]]
  }
  return $shapes
}

# feed points checked against the straps before the long steps
set configuration [measure_env MEASURE_POWER_CONFIGURATION]
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    measure_fail "ir: the layout has no net $net_name"
  }
  set points [expr {$configuration == "" ? {} : [supply_sources $configuration $net_name]}]
  set shapes [net_sources $net $points]
  if {[llength $points]} {
    set words "[llength $shapes] feed points of [file tail $configuration]"
  } else {
    set words "its [llength $shapes] pin shapes on [lindex $shapes 0 0]"
  }
  dict set sources $net_name [list $shapes $words]
  puts "measures: $net_name is fed at $words"
}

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
set loads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    dict set loads [string map {\\ {}} [$inst getName]] 1
  }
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
if {$design != "lupine_port"} {
  puts "measures: $line, not judged at this level"
} elseif {$utilization > $utilization_max} {
  fail "$line, limit $utilization_max%"
} else {
  pass "$line, limit $utilization_max%"
}

# threshold share of the logic cells
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set slvt_max [measure_env SLVT_MAX 35]
set line [format "SLVT share: %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" $share $logic [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL]]
if {$share > $slvt_max} {
  fail "$line, limit $slvt_max%"
} else {
  pass "$line, limit $slvt_max%"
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
      pass [format "channels: %d between partitions, %.2f um at most, limit %s um" [llength $gaps] $widest $channel_max]
    }
  }
}

# Power at the power corner with the stated input activity. The port budgets do not change it, so the constraints
# are read as before the tree, which spares their search for the mean arrival.
set corner [measure_env MEASURE_CORNER typical]
puts "measures: reading the $corner libraries after [elapsed]"
read_corner $corner
set ::clock_tree_built 0
read_sdc [measure_file [measure_env MEASURE_SDC required]]
if {[measure_env MEASURE_TREE 0]} {
  propagate_clocks
}
set spef [measure_env MEASURE_SPEF]
if {$spef != ""} {
  if {[catch {read_spef [measure_file $spef]} message]} {
    measure_fail "$spef does not read: $message"
  }
  check_annotation
  set parasitics [file tail $spef]
} elseif {[measure_env MEASURE_EXTRACTED 0]} {
  measure_fail "the stage is routed, but no parasitics are given for $design"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set activity [measure_env POWER_ACTIVITY 0.2]
set_power_activity -input -activity $activity
set_power_activity -input_port scan_en -activity 0
set_power_activity -input_port scan_mode -activity 0

# macros take their Liberty power and the specification's allowance, partitions their own level's total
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
  if {![string is double -strict $partition_watts] || $partition_watts <= 0} {
    measure_fail "$block_power holds no power figure"
  }
}
puts "measures: power after [elapsed]"
with_output_to_variable text {report_power -digits 6}
puts "measures: power reported after [elapsed]"
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  measure_fail "report_power gave no total"
}
foreach inst $memories {
  set name [$inst getName]
  set cell [get_cells -quiet $name]
  if {$cell == ""} {
    measure_fail "the macro $name is not in the timing network"
  }
  with_output_to_variable macro_text [list report_power -instances $cell -digits 9]
  set macro_watts ""
  foreach row [split $macro_text "\n"] {
    set fields [regexp -all -inline {\S+} $row]
    if {[lindex $fields end] == [get_full_name $cell] && [string is double -strict [lindex $fields 3]]} {
      set macro_watts [lindex $fields 3]
    }
  }
  if {$macro_watts == ""} {
    measure_fail "report_power gave no total for the macro $name"
  }
  set_pdnsim_inst_power -inst $name -power [expr {$macro_watts + $macro_mw * 1e-3}]
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
}
set level_watts [expr {$total + [llength $memories] * $macro_mw * 1e-3 + [llength $partitions] * $partition_watts}]
puts [format "measures: power %.2f mW at %s (cells and macros %.2f mW, %d macros with %.1f mW each added, %d partitions at %.2f mW), input activity %s, parasitics %s" \
  [expr {$level_watts * 1e3}] $corner [expr {$total * 1e3}] [llength $memories] $macro_mw [llength $partitions] \
  [expr {$partition_watts * 1e3}] $activity $parasitics]
set power_out [measure_env MEASURE_POWER_OUT]
if {$power_out != ""} {
  set file [open $power_out w]
  puts $file $level_watts
  close $file
}

# Sheet resistance of each layer: the platform's wire resistance per micron at the layer's minimum width, and its
# via resistance per cut. The kit gives M8 and M9 none, so they take M7's.
set file [open [measure_file $platform/setRC.tcl]]
set rules [read $file]
close $file
set sheet {}
foreach {- layer kiloohms} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rules] {
  dict set sheet $layer [expr {$kiloohms * 1e3 * [[$tech findLayer $layer] getWidth] / $micron}]
}
foreach {- layer kiloohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rules] {
  dict set sheet $layer [expr {$kiloohms * 1e3}]
}
if {![dict exists $sheet M7]} {
  measure_fail "$platform/setRC.tcl gives no resistance for M7"
}
foreach layer {M8 M9} {
  if {![dict exists $sheet $layer]} {
    dict set sheet $layer [dict get $sheet M7]
  }
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
puts "measures: ohms a square or a cut: $sheet"

# The solver feeds a net over all of its pins, so the pins become plain wires and the sources its only pin.
proc feed_net {net shapes} {
  global tech
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port == ""} {
    set port [odb::dbBTerm_create $net [$net getName]]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  set pin [odb::dbBPin_create $port]
  foreach shape $shapes {
    lassign $shape layer box
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
  }
  $pin setPlacementStatus FIRM
}

# static drop of each supply net at its sources
set volts [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set ir_max [measure_env IR_MAX_PCT required]
set out [measure_env MEASURE_OUT required]
file mkdir $out
foreach {net_name supply} [list VDD $volts VSS 0.0] {
  set net [$block findNet $net_name]
  lassign [dict get $sources $net_name] shapes words
  feed_net $net $shapes
  set_pdnsim_net_voltage -net $net_name -voltage $supply
  set voltages $out/$net_name.voltage.csv
  file delete $voltages
  puts "measures: analysing $net_name, fed at $words, after [elapsed]"
  if {[catch {tee -variable log [list analyze_power_grid -net $net_name -voltage_file $voltages \
      -error_file $out/$net_name.errors]} message]} {
    fail "ir: the analysis of $net_name stopped: $message"
    continue
  }
  if {[regexp {PSM-007[123]\]} $log]} {
    fail "ir: the solver found no node under the sources of $net_name and made up its own"
    continue
  }
  if {![file exists $voltages]} {
    fail "ir: the analysis of $net_name wrote no voltages"
    continue
  }

  # the worst drop at the supply pin of a cell with signals, a macro or a partition; fill, decap and taps apart
  set file [open $voltages]
  set header [split [gets $file] ,]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $file
    fail "ir: $voltages has no Instance and Voltage columns"
    continue
  }
  set worst 0.0
  set where ""
  set nodes 0
  set seen {}
  set unread ""
  while {[gets $file row] >= 0} {
    set fields [split $row ,]
    set value [lindex $fields $voltage_column]
    set instance [string map {\\ {}} [lindex $fields $instance_column]]
    if {![string is double -strict $value]} {
      set unread $row
      break
    }
    if {![dict exists $loads $instance]} {
      continue
    }
    incr nodes
    dict set seen $instance 1
    set drop [expr {abs($value - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set where $instance
    }
  }
  close $file
  if {$unread != ""} {
    fail "ir: $voltages holds a row without a voltage: $unread"
    continue
  }
  set unfed [expr {[dict size $loads] - [dict size $seen]}]
  if {$unfed} {
    set missing {}
    dict for {instance -} $loads {
      if {![dict exists $seen $instance]} {
        lappend missing $instance
        if {[llength $missing] == 3} {
          break
        }
      }
    }
    fail "ir: $unfed cells have no $net_name pin on the grid (first: $missing)"
  }
  set percent [expr {100.0 * $worst / $volts}]
  set line [format "ir: %s drops %.2f mV at worst (%s) over %d cells, %.3f%% of %.2f V, limit %s%%" $net_name \
    [expr {$worst * 1e3}] $where [dict size $seen] $percent $volts $ir_max]
  if {$nodes == 0} {
    fail "ir: $net_name has no cell pins in $voltages"
  } elseif {$percent > $ir_max} {
    fail $line
  } else {
    pass $line
  }
}

if {$failures} {
  puts "measures $design: FAIL, $failures failures after [elapsed]"
  exit 1
}
puts "measures $design: PASS after [elapsed]"
exit 0
