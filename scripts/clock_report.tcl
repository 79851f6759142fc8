set measure_name clock_report
source [file join [file dirname [info script]] measure_design.tcl]

set corner [measure_env MEASURE_CORNER required]
read_corner $corner
read_design

# functional mode, every clock propagated; the port budgets, which do not move a clock, stay on the ideal clocks
set ::clock_tree_built 0
read_sdc [measure_file [measure_env MEASURE_SDC required]]
set_propagated_clock [all_clocks]
with_output_to_variable unused {report_worst_slack -max}

# a partition alone is held to its share of the budget, from its clock pin to its registers
set block [measure_env MEASURE_BLOCK]
set partition_skew [measure_env CLOCK_PARTITION_SKEW 80]
if {$block == ""} {
  set insertion_low [measure_env CLOCK_INSERTION_LOW 180]
  set insertion_high [measure_env CLOCK_INSERTION_HIGH 240]
  set block_skew $partition_skew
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
set untimed 0
foreach pin [clock_sinks] {
  set found [rise_arrivals $pin]
  if {![dict size $found]} {
    incr untimed
    continue
  }
  set name [get_full_name $pin]
  dict for {clock time} $found {
    dict set arrivals $clock [region_of $name] $name [expr {$time * 1e12}]
  }
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "clock_report: FAIL $message"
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

puts [format "%-12s %-9s %7s %9s %9s %9s %9s" clock region sinks "min ps" "max ps" "mean ps" "skew ps"]
dict for {clock regions} $arrivals {
  foreach region [lsort -dictionary [dict keys $regions]] {
    lassign [stats [dict values [dict get $regions $region]]] count low high mean skew
    puts [format "%-12s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $region $count $low $high $mean $skew]
  }
}
if {$untimed} {
  fail "$untimed flip-flops and macros see no rising clock edge"
}

# the core tree: window at the slow corner, skew at every corner
set core [all_times core_clk]
if {![llength $core]} {
  fail "core_clk reaches no flip-flop or macro"
} else {
  lassign [stats $core] count low high mean skew
  if {$corner == "slow" && ($low < $insertion_low || $high > $insertion_high)} {
    set outside 0
    foreach time $core {
      if {$time < $insertion_low || $time > $insertion_high} {
        incr outside
      }
    }
    fail [format "core_clk insertion %.1f to %.1f ps, %d of %d sinks outside %s to %s ps" $low $high $outside $count \
      $insertion_low $insertion_high]
  }
  if {$skew > $block_skew} {
    fail [format "core_clk skew %.1f ps over the block, limit %s ps" $skew $block_skew]
  }
  puts [format "core_clk: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $count $low $high $mean $skew]
  dict for {region pins} [dict get $arrivals core_clk] {
    if {![string match u_port* $region]} {
      continue
    }
    set region_skew [lindex [stats [dict values $pins]] 4]
    if {$region_skew > $partition_skew} {
      fail [format "core_clk skew %.1f ps within %s, limit %s ps" $region_skew $region $partition_skew]
    }
  }
}

# the trunk: arrival at the first cells behind each partition's core_clk pin
set trunk {}
set instances [expr {$block == "" ? {} : [get_cells -quiet -filter "ref_name == $block" *]}]
foreach instance $instances {
  set name [get_full_name $instance]
  set net [get_nets -quiet $name/core_clk]
  set earliest ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] != "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set found [rise_arrivals $pin]
    if {[dict exists $found core_clk]} {
      set time [expr {[dict get $found core_clk] * 1e12}]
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
  puts [format "trunk: %s/core_clk %.1f ps" $name $earliest]
}
if {[dict size $trunk]} {
  lassign [stats [dict values $trunk]] count low high mean spread
  puts [format "trunk: %d partition pins, %.1f to %.1f ps, spread %.1f ps" $count $low $high $spread]
  if {$spread > $trunk_spread} {
    fail [format "trunk spread %.1f ps at the partitions' core_clk pins, limit %s ps" $spread $trunk_spread]
  }
}

# the configuration tree against the core tree's mean
set cfg [all_times cfg_clk]
if {[llength $cfg] && [llength $core]} {
  set cfg_mean [lindex [stats $cfg] 3]
  set core_mean [lindex [stats $core] 3]
  puts [format "cfg_clk: %d sinks, mean %.1f ps, %.1f ps from core_clk's mean" [llength $cfg] $cfg_mean \
    [expr {$cfg_mean - $core_mean}]]
  if {abs($cfg_mean - $core_mean) > $cfg_offset} {
    fail [format "cfg_clk mean %.1f ps against core_clk mean %.1f ps, limit %s ps" $cfg_mean $core_mean $cfg_offset]
  }
} elseif {[get_ports -quiet cfg_clk] != ""} {
  fail "cfg_clk reaches no flip-flop"
}

# each line clock
set line_ports {}
foreach port [get_ports -quiet line_clk*] {
  lappend line_ports [get_full_name $port]
}
foreach port [lsort -dictionary $line_ports] {
  set times [all_times $port]
  if {![llength $times]} {
    fail "$port reaches no flip-flop"
    continue
  }
  lassign [stats $times] count low high mean skew
  puts [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $port $count $low $high $skew]
  if {$corner == "slow" && $high >= $line_insertion} {
    fail [format "%s insertion %.1f ps, limit below %s ps" $port $high $line_insertion]
  }
  if {$skew > $line_skew} {
    fail [format "%s skew %.1f ps, limit %s ps" $port $skew $line_skew]
  }
}

if {$failures} {
  puts "clock_report $corner: FAIL, $failures failures"
  exit 1
}
puts "clock_report $corner: PASS"
exit 0
