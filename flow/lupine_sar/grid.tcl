# Port pins on a layer that the grid's straps reach, as at the die's edge, move to the nearest track clear of them.
proc clear_pins_of_straps {layer_name spacing} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set micron [$block getDbUnitsPerMicron]
  set gap [expr {round($spacing * $micron)}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] == $layer} {
          lappend straps [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}] \
            [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
        }
      }
    }
  }
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set moved 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] != $layer} {
          continue
        }
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set near {}
        foreach strap $straps {
          if {[lindex $strap 2] < [$box yMax] && [lindex $strap 3] > [$box yMin]} {
            lappend near $strap
          }
        }
        if {![strap_blocks $near $centre $half]} {
          continue
        }
        # outward from the nearest track, one step to each side in turn
        set index [lsearch -bisect -integer $tracks $centre]
        for {set step 0} {$step < 40} {incr step} {
          set x [lindex $tracks [expr {$index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]]
          if {$x != "" && ![strap_blocks $near $x $half]} {
            break
          }
        }
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
        place_pin -pin_name [$bterm getName] -layer $layer_name -location [list [expr {double($x) / $micron}] $y] \
          -pin_size [list [expr {2.0 * $half / $micron}] [expr {double([$box yMax] - [$box yMin]) / $micron}]]
        incr moved
      }
    }
  }
  puts "grid: $moved pins on $layer_name moved clear of the straps"
}

proc strap_blocks {straps x half} {
  foreach strap $straps {
    if {$x + $half > [lindex $strap 0] && $x - $half < [lindex $strap 1]} {
      return 1
    }
  }
  return 0
}

# A buffer beside each input pin whose net still reaches a cell other than a buffer. Setup repair removes buffers
# and rebuilds cones of logic, port buffers among them, so each stage's repairs end with this again, the new names
# taking the stage's suffix.
proc buffer_remaining_inputs {cell clock_cell {suffix ""}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bare 0
    foreach iterm [net_loads $net] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set name [string map {[ _ ] _} [$bterm getName]]
    set chosen [expr {[sta::is_clock [sta_pin [lindex [net_loads $net] 0]]] ? $clock_cell : $cell}]
    insert_buffer -buffer_cell $chosen -net [$net getName] -location [list $x $y] \
      -buffer_name input_${name}${suffix}_buffer -net_name input_${name}${suffix}
    incr count
  }
  puts "ports: $count more inputs buffered"
}
