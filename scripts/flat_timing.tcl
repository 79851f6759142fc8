set measure_name flat_timing
source [file join [file dirname [info script]] measure_design.tcl]

set corner [measure_env MEASURE_CORNER required]
set mode [measure_env MEASURE_MODE required]
set report [measure_env MEASURE_REPORT required]
read_corner $corner
read_design

# before the tree the constraints take ideal clocks, as the flow does
set ::clock_tree_built [measure_env MEASURE_TREE 0]
read_sdc [measure_file [measure_env MEASURE_SDC required]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set block [measure_env MEASURE_BLOCK required]
set instances [get_cells -quiet -filter "ref_name == $block" *]
if {![llength $instances]} {
  measure_fail "no instance of $block in [measure_env MEASURE_TOP]"
}

set failures 0
set shown [measure_env MEASURE_PATHS 5]
set file [open $report w]
puts $file "flat timing, corner $corner, mode $mode, [llength $instances] instances of $block"

# {slack start end} of each path of a report_checks text
proc checks {arguments} {
  global file shown
  with_output_to_variable text [concat report_checks $arguments -group_path_count $shown -sort_by_slack -digits 1]
  puts $file $text
  set found {}
  foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
    if {[regexp {^(\S+)} $block -> start] && [regexp -line {^Endpoint: (\S+)} $block -> end]
        && [regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
      lappend found [list $slack $start $end]
    }
  }
  return [lsort -real -index 0 $found]
}

set boundary [get_pins -of_objects $instances]
foreach {check side} {setup max hold min} {
  puts $file "\n$check, worst paths overall"
  set worst [checks [list -path_delay $side]]
  if {![llength $worst]} {
    puts "flat_timing: $check: no constrained path"
    incr failures
    continue
  }
  lassign [lindex $worst 0] slack start end
  puts [format "flat_timing %s %s %s: worst %8.1f ps  %s -> %s" $corner $mode $check $slack $start $end]
  if {$slack < 0} {
    incr failures
  }

  # paths through any pin of a partition instance enter or leave it
  puts $file "\n$check, worst paths across a partition boundary"
  set crossing [checks [list -path_delay $side -through $boundary]]
  if {![llength $crossing]} {
    puts "flat_timing: $check: no path crosses a partition boundary"
    incr failures
    continue
  }
  foreach path [lrange $crossing 0 [expr {$shown - 1}]] {
    lassign $path slack start end
    puts [format "flat_timing %s %s %s: crossing %8.1f ps  %s -> %s" $corner $mode $check $slack $start $end]
  }
  if {[lindex $crossing 0 0] < 0} {
    incr failures
  }
}
close $file

if {$failures} {
  puts "flat_timing $corner $mode: FAIL, $failures of 4 figures below 0 or missing (report $report)"
  exit 1
}
puts "flat_timing $corner $mode: PASS (report $report)"
exit 0
