set measure_name clock_report
source [file join [file dirname [info script]] measure_design.tcl]

# before the tree a clock net drives thousands of pins over one wire, and its insertion means nothing
if {![measure_env MEASURE_TREE 0]} {
  measure_fail "the stage [measure_env MEASURE_STAGE] has no clock tree yet"
}

set corner [measure_env MEASURE_CORNER required]
read_corner $corner
read_design

# Functional mode, every real clock propagated. The port budgets do not move a clock, so the constraints are read
# as before the tree, which spares their search for the mean arrival.
set ::clock_tree_built 0
read_sdc [measure_file [measure_env MEASURE_SDC required]]
propagate_clocks
with_output_to_variable unused {report_worst_slack -max}
puts "clock_report: timed after [elapsed]"

# The insertion limits hold at the slow corner, and are reported for information elsewhere. Skew, trunk spread and
# the cfg_clk offset are judged at every corner, since hold is signed off at the fast one.
set judged [expr {$corner == [measure_env CLOCK_JUDGED_CORNER slow]}]

# A partition alone is held to its share of the insertion budget, at most 210 ps from its clock pin to its
# registers, and in the top to the skew limit within a partition. A shorter tree is no fault, since the top sets its
# trunk and pads to the partitions' mean, and the whole window is judged there.
set block [measure_env MEASURE_BLOCK]
set partition_skew [measure_env CLOCK_PARTITION_SKEW 80]
if {$block == ""} {
  set insertion_low [measure_env CLOCK_INSERTION_LOW 0]
  set insertion_high [measure_env CLOCK_INSERTION_HIGH 210]
  set block_skew [measure_env CLOCK_BLOCK_SKEW 60]
} else {
  set insertion_low [measure_env CLOCK_INSERTION_LOW 460]
  set insertion_high [measure_env CLOCK_INSERTION_HIGH 560]
  set block_skew [measure_env CLOCK_BLOCK_SKEW 100]
}
set trunk_spread [measure_env CLOCK_TRUNK_SPREAD 25]
set cfg_offset [measure_env CLOCK_CFG_OFFSET 30]
set line_insertion [measure_env CLOCK_LINE_INSERTION 590]
set line_skew [measure_env CLOCK_LINE_SKEW 80]

# {clock {region {pin ps}}}
set arrivals {}
set untimed {}
set sinks [clock_sinks]
foreach pin $sinks {
  set found [rise_arrivals $pin]
  set name [get_full_name $pin]
  if {![dict size $found]} {
    lappend untimed $name
    continue
  }
  dict for {clock time} $found {
    dict set arrivals $clock [region_of $name] $name $time
  }
}
puts "clock_report: sinks read after [elapsed]"

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "clock_report: FAIL $message"
}

proc item {missed message {everywhere 1}} {
  global judged
  if {$missed && ($everywhere || $judged)} {
    fail $message
  } elseif {$missed} {
    puts "clock_report: note $message, judged at the slow corner"
  } else {
    puts "clock_report: pass $message"
  }
}

proc stats {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $low $high $mean [expr {$high - $low}]]
}

proc all_times {clock} {
  global arrivals
  set times {}
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  dict for {region pins} [dict get $arrivals $clock] {
    lappend times {*}[dict values $pins]
  }
  return $times
}

# insertion of each clock by region
puts [format "clock_report: %-12s %-10s %7s %9s %9s %9s %9s" clock region sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach clock [lsort -dictionary [dict keys $arrivals]] {
  set regions [dict get $arrivals $clock]
  foreach region [lsort -dictionary [dict keys $regions]] {
    lassign [stats [dict values [dict get $regions $region]]] count low high mean skew
    puts [format "clock_report: %-12s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $region $count $low $high $mean $skew]
  }
}
item [llength $untimed] [format "%d of %d flip-flops and macro clock pins see no rising clock edge%s" [llength $untimed] \
  [llength $sinks] [expr {[llength $untimed] ? " (first: [lrange $untimed 0 2])" : ""}]]

# the core tree to every flip-flop and macro clock pin
set core [all_times core_clk]
if {![llength $core]} {
  fail "core_clk reaches no flip-flop or macro"
} else {
  lassign [stats $core] count low high mean skew
  set outside 0
  set extremes {}
  dict for {region pins} [dict get $arrivals core_clk] {
    dict for {pin time} $pins {
      if {$time < $insertion_low || $time > $insertion_high} {
        incr outside
      }
      if {$time == $low || $time == $high} {
        dict set extremes $time $pin
      }
    }
  }
  item $outside [format "core_clk insertion %.1f to %.1f ps (mean %.1f) at %d sinks, %d outside %s to %s ps (earliest %s, latest %s)" \
    $low $high $mean $count $outside $insertion_low $insertion_high [dict get $extremes $low] [dict get $extremes $high]] 0
  item [expr {$skew > $block_skew}] [format "core_clk skew %.1f ps over the block, limit %s ps" $skew $block_skew]
  if {$block != ""} {
    set regions [dict get $arrivals core_clk]
    foreach region [lsort -dictionary [dict keys $regions]] {
      if {[string match u_port* $region]} {
        set region_skew [lindex [stats [dict values [dict get $regions $region]]] 4]
        item [expr {$region_skew > $partition_skew}] [format "core_clk skew %.1f ps within %s, limit %s ps" \
          $region_skew $region $partition_skew]
      }
    }
  }
}

# The trunk, at the first cell behind each partition's core_clk pin. A hierarchical pin has no arrival of its own in
# the flat netlist, so the figure includes the partition's short wire from its pin to that cell.
if {$block != ""} {
  set trunk {}
  foreach instance [get_cells -quiet -filter "ref_name == $block" *] {
    set name [get_full_name $instance]
    set earliest ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/core_clk] -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set found [rise_arrivals $pin]
      if {[dict exists $found core_clk]} {
        set time [dict get $found core_clk]
        if {$earliest == "" || $time < $earliest} {
          set earliest $time
        }
      }
    }
    if {$earliest == ""} {
      fail "no core_clk arrival behind $name/core_clk"
      continue
    }
    dict set trunk $name $earliest
    puts [format "clock_report: trunk at the first cell behind %s/core_clk %.1f ps" $name $earliest]
  }
  if {[dict size $trunk]} {
    lassign [stats [dict values $trunk]] count low high mean spread
    item [expr {$spread > $trunk_spread}] [format "trunk behind %d partition clock pins %.1f to %.1f ps, spread %.1f ps, limit %s ps" \
      $count $low $high $spread $trunk_spread]
  }
}

# the configuration tree against the core tree's mean
set cfg [all_times cfg_clk]
if {[llength $cfg] && [llength $core]} {
  lassign [stats $cfg] count low high cfg_mean skew
  set core_mean [lindex [stats $core] 3]
  set offset [expr {$cfg_mean - $core_mean}]
  item [expr {abs($offset) > $cfg_offset}] [format "cfg_clk mean %.1f ps at %d sinks (%.1f to %.1f ps), %+.1f ps from core_clk's mean %.1f ps, limit %s ps" \
    $cfg_mean $count $low $high $offset $core_mean $cfg_offset]
} elseif {[get_ports -quiet cfg_clk] != ""} {
  fail "cfg_clk reaches no flip-flop"
}

# each line clock
set line_ports {}
foreach port [get_ports -quiet line_clk*] {
  lappend line_ports [get_full_name $port]
}
if {![llength $line_ports]} {
  fail "the design has no line clock port"
}
foreach port [lsort -dictionary $line_ports] {
  set times [all_times $port]
  if {![llength $times]} {
    fail "$port reaches no flip-flop"
    continue
  }
  lassign [stats $times] count low high mean skew
  item [expr {$high > $line_insertion}] [format "%s insertion %.1f to %.1f ps (mean %.1f) at %d sinks, limit %s ps" $port \
    $low $high $mean $count $line_insertion] 0
  item [expr {$skew > $line_skew}] [format "%s skew %.1f ps, limit %s ps" $port $skew $line_skew]
}

if {$failures} {
  puts "clock_report $corner: FAIL, $failures failures after [elapsed]"
  exit 1
}
puts "clock_report $corner: PASS after [elapsed]"
exit 0
