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

# Rows whose rail no strap reaches take no cells. pdngen ends the M5 straps at the partitions' halos, and the band's
# southmost row kept its VSS rail half a row below them: fed only from the channels, it dropped 6.4% (44.9 mV) at
# sign-off along the whole band. A rail counts as fed where at least half as many straps of its net cross it as
# cross the best-fed rail of that net in rows of the same span; other rows get placement blockages between the taps
# and end caps that stand in them.
proc block_unfed_rows {rail_layer strap_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rail [$tech findLayer $rail_layer]
  set strap [$tech findLayer $strap_layer]
  set rails {}
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[$box getTechLayer] == $rail} {
          dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] \
            [list [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {[$box getTechLayer] == $strap} {
          dict lappend straps [$net getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  # straps of each rail's net that cross it within the row's span
  set fed {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      foreach entry [expr {[dict exists $rails $y] ? [dict get $rails $y] : {}}] {
        lassign $entry net x0 x1 y0 y1
        if {$y0 > $y || $y1 < $y || $x1 < [$box xMax] || $x0 > [$box xMin]} {
          continue
        }
        set count 0
        foreach shape [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
          lassign $shape sx0 sx1 sy0 sy1
          if {$sx0 >= [$box xMin] && $sx1 <= [$box xMax] && $sy0 <= $y0 && $sy1 >= $y1} {
            incr count
          }
        }
        lappend fed [list $row $net $y $count [list [$box xMin] [$box xMax]]]
      }
    }
  }
  set best {}
  foreach entry $fed {
    lassign $entry row net y count span
    set key [list $net $span]
    if {![dict exists $best $key] || [dict get $best $key] < $count} {
      dict set best $key $count
    }
  }
  set blocked {}
  foreach entry $fed {
    lassign $entry row net y count span
    if {$count < [dict get $best [list $net $span]] / 2.0 && $row ni $blocked} {
      lappend blocked $row
      set box [$row getBBox]
      block_row_gaps [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      set micron [$block getDbUnitsPerMicron]
      puts [format "grid: row %s at y = %.3f um blocked, its %s rail at %.3f um crossed by %d straps of %d" \
        [$row getName] [expr {double([$box yMin]) / $micron}] $net [expr {double($y) / $micron}] $count \
        [dict get $best [list $net $span]]]
    }
  }
  puts "grid: [llength $blocked] rows blocked whose rails no strap reaches"
  return [llength $blocked]
}

# placement blockages over the gaps between the placed cells in a strip of rows
proc block_row_gaps {left right low high} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < $high && [$box yMax] > $low && [$box xMin] < $right && [$box xMax] > $left} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set x $left
  set count 0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span taken_low taken_high
    if {$taken_low > $x} {
      odb::dbBlockage_create $block $x $low $taken_low $high
      incr count
    }
    set x [expr {max($x, $taken_high)}]
  }
  if {$x < $right} {
    odb::dbBlockage_create $block $x $low $right $high
    incr count
  }
  return $count
}
