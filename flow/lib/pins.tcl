proc ports_in_order {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]
  set ordered {}
  set taken [dict create]
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && ![dict exists $taken $name]} {
        lappend ordered $name
        dict set taken $name 1
      }
    }
  }
  return $ordered
}

# spreads the ports evenly from `from` to `to` (microns along the edge), on every other track or sparser
proc place_edge_pins {edge from to names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  if {$edge == "north" || $edge == "south"} {
    set layer M5
    set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
    set size {0.024 0.192}
  } else {
    set layer M4
    set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    set size {0.192 0.024}
  }
  set tracks {}
  foreach track $grid {
    set position [expr {double($track) / $micron}]
    if {$position >= $from && $position <= $to} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    error "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set index [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set half [expr {[lindex $size [expr {$layer == "M5" ? 1 : 0}]] / 2.0}]
  set low_x [expr {double([$die xMin]) / $micron}]
  set low_y [expr {double([$die yMin]) / $micron}]
  set high_x [expr {double([$die xMax]) / $micron}]
  set high_y [expr {double([$die yMax]) / $micron}]
  foreach name $names {
    set position [lindex $tracks $index]
    switch $edge {
      north {set location [list $position [expr {$high_y - $half}]]}
      south {set location [list $position [expr {$low_y + $half}]]}
      west {set location [list [expr {$low_x + $half}] $position]}
      east {set location [list [expr {$high_x - $half}] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index $step
  }
}
