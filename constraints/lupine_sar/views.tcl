# The mean insertion of the registers behind a hardened block's clock pin, in ps, from the block's timing view:
# midway between its shortest and its longest clock tree path at a sharp edge. A session with one corner reads
# that corner's view, a session with several the slow one; without a view, as before the block is hardened, 0.
proc block_clock_insertion {cell pin} {
  set files {}
  foreach library [get_libs -quiet *] {
    if {[llength [get_lib_cells -quiet [get_name $library]/$cell]]} {
      lappend files [get_property $library filename]
    }
  }
  if {[llength $files] > 1} {
    set files [lsearch -all -inline $files *slow*]
  }
  if {[llength $files] != 1} {
    return 0.0
  }
  set file [open [lindex $files 0]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "[lindex $files 0] has no pin $pin"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set total 0.0
  foreach side {min max} {
    set at [string first "${side}_clock_tree_path" $text $start]
    if {$at < 0 || ($end > 0 && $at > $end)} {
      error "[lindex $files 0] gives no $side clock tree path for $pin"
    }
    set values [string first "values(\"" $text $at]
    set close [string first "\"" $text [expr {$values + 8}]]
    set first [lindex [split [string range $text [expr {$values + 8}] [expr {$close - 1}]] ,] 0]
    set total [expr {$total + [string trim $first]}]
  }
  return [expr {$total / 2}]
}
