set measure_name flat_timing
source [file join [file dirname [info script]] measure_design.tcl]

set corner [measure_env MEASURE_CORNER required]
set mode [measure_env MEASURE_MODE required]
set report [measure_env MEASURE_REPORT required]
read_corner $corner
read_design

# before the tree the constraints take ideal clocks, as the flow does; after it the port budgets count from the
# registers' mean arrival, which the constraints measure as they are read
set ::clock_tree_built [measure_env MEASURE_TREE 0]
set sdc [measure_file [measure_env MEASURE_SDC required]]

# An exception that ends on a partition pin holds where the partition is a timing view. In the flat netlist that pin
# is hierarchical and no endpoint, so the exception runs through it instead, to the registers behind it.
set through_pins 0
proc hierarchical_pins {objects} {
  set found 0
  foreach object $objects {
    if {[catch {get_property $object is_hierarchical} hierarchical] || !$hierarchical} {
      return 0
    }
    incr found
  }
  return $found
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} "
    set index \[lsearch -exact \$args -to\]
    if {\$index >= 0 && \[set count \[hierarchical_pins \[lindex \$args \[expr {\$index + 1}\]\]\]\]} {
      lset args \$index -through
      incr ::through_pins \$count
    }
    sdc_$command {*}\$args
  "
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
if {$status} {
  measure_fail "$sdc does not read: $message"
}
if {$through_pins} {
  puts "flat_timing: $through_pins hierarchical pins named by exceptions' -to in [file tail $sdc] are taken as -through"
}
set dropped [lsort -unique [regexp -all -inline {'[^']+' is not a valid endpoint} $sdc_text]]
if {[llength $dropped]} {
  set names [lmap entry $dropped {lindex [split $entry '] 1}]
  measure_fail "[llength $names] pins named as exception endpoints in [file tail $sdc] are no endpoints, and those exceptions are dropped (first: [lrange $names 0 3])"
}
if {$::clock_tree_built} {
  propagate_clocks
}
sta::worst_slack_cmd max
puts "flat_timing: constraints read and timed after [elapsed]"

set block [measure_env MEASURE_BLOCK required]
set instances [get_cells -quiet -filter "ref_name == $block" *]
if {![llength $instances]} {
  measure_fail "no instance of $block in [measure_env MEASURE_TOP]"
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "flat_timing: FAIL $message"
}

set shown [measure_env MEASURE_PATHS 5]
set file [open $report w]
puts $file "flat timing, corner $corner, mode $mode, [llength $instances] instances of $block"

proc path_line {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%8.1f ps  %s -> %s" [get_property $path_end slack] $start $end]
}

# the worst paths of every group, worst first
proc worst_paths {arguments} {
  global shown
  set found {}
  foreach path_end [find_timing_paths {*}$arguments -group_path_count $shown -sort_by_slack] {
    lappend found [list [get_property $path_end slack] $path_end]
  }
  return [lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$shown - 1}]] {lindex $entry 1}]
}

proc write_paths {title path_ends} {
  global file
  with_output_to_variable text [list sta::report_path_ends $path_ends]
  puts $file "\n$title\n\n$text"
}

# Paths through any pin of a partition instance enter or leave it.
set boundary [get_pins -of_objects $instances]
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  if {$worst > 1e6} {
    fail "$check: no constrained path"
    continue
  }
  set failing [sta::endpoint_violation_count $side]
  puts [format "flat_timing %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints fail" $corner $mode $check $worst \
    $total $failing]
  if {$failing} {
    set scan_inputs 0
    set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $failing -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach path_end $ends {
      if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} {
        incr scan_inputs
      }
    }
    puts "flat_timing $corner $mode $check: $scan_inputs of [llength $ends] failing endpoints are scan inputs (SI)"
  }
  if {$worst < 0} {
    fail [format "%s: WNS %.1f ps" $check $worst]
  }
  write_paths "$check, worst paths overall" [worst_paths [list -path_delay $side]]

  set crossing [worst_paths [list -path_delay $side -through $boundary]]
  if {![llength $crossing]} {
    fail "$check: no path crosses a partition boundary"
    continue
  }
  foreach path_end $crossing {
    puts "flat_timing $corner $mode $check: crossing [path_line $path_end]"
  }
  write_paths "$check, worst paths across a partition boundary" $crossing
  puts "flat_timing: $check reported after [elapsed]"
}
close $file

if {$failures} {
  puts "flat_timing $corner $mode: FAIL, $failures failures (report $report) after [elapsed]"
  exit 1
}
puts "flat_timing $corner $mode: PASS (report $report) after [elapsed]"
exit 0
