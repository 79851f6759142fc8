# The next element of a chain after a net, through buffers: a scan flop's SI, a lockup's D, a partition's chain
# input of the same index, or the chain's output pin.
proc top_chain_successor {net index} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] == "scan_out\[$index\]"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set found [top_chain_successor [[$inst findITerm Y] getNet] $index]
      if {$found != ""} {
        return $found
      }
    } elseif {$pin == "SI" || ($pin == "D" && [string match DLL* [$master getName]]) ||
              ([$master isBlock] && $pin == "scan_in\[$index\]")} {
      return [list iterm $iterm]
    }
  }
  return ""
}

# Every chain from its input pin to its output pin, one line for each element, tab-separated: chain, position,
# instance, cell and clock tree. A partition stands for its own chain of that index, which its level reports.
proc write_top_chains {count file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  puts $file [join {chain position instance cell tree} "\t"]
  set flops 0
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    while {1} {
      lassign [top_chain_successor $net $index] kind object
      if {$kind == ""} {
        error "chains: chain $index breaks after element $position"
      }
      if {$kind == "port"} {
        puts $file [join [list $index $position [$object getName] port -] "\t"]
        break
      }
      set inst [$object getInst]
      set master [$inst getMaster]
      set clock_pin [expr {[$master isBlock] ? "core_clk" : "CLK"}]
      puts $file [join [list $index $position [$inst getName] [$master getName] [clock_root [$inst findITerm $clock_pin]]] "\t"]
      if {[$master isBlock]} {
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      } elseif {[string match DLL* [$master getName]]} {
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm QN] getNet]
        incr flops
      }
      incr position
    }
  }
  close $file
  if {$flops != [llength [scan_flops]]} {
    error "chains: the chains hold $flops of the [llength [scan_flops]] scan flops"
  }
  puts "chains: $count chains hold all $flops scan flops of this level; see $file_name"
}

# the clock gate above a register, through buffers; empty for a register on an ungated tree
proc register_gate {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver == ""} {
      return ""
    }
    set source [$driver getInst]
    if {[is_clock_gate $source]} {
      return [$source getName]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return ""
    }
    set iterm [$source findITerm A]
  }
}

# serpentine over points {x y item}: columns about two microns wide, each run south to north or back
proc serpentine_points {points} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set points [lsort -real -index 0 $points]
  set west [lindex $points 0 0]
  set east [lindex $points end 0]
  set columns [expr {max(2, 2 * round(($east - $west) / (4.0 * $micron)))}]
  set width [expr {double($east - $west + 1) / $columns}]
  set buckets [lrepeat $columns {}]
  foreach point $points {
    set column [expr {min($columns - 1, int(([lindex $point 0] - $west) / $width))}]
    lset buckets $column [concat [lindex $buckets $column] [list $point]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -real $direction -index 1 [lindex $buckets $column]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# A chain's registers in serpentine order, with the registers behind one clock gate kept together, so that a shift
# path mostly joins two registers of one branch of the tree. Stitched in plain serpentine, the top's shift paths
# crossed branches at nearly every step and hold repair took 7,000 buffers.
proc gate_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [register_gate $inst] $inst
  }
  set units {}
  dict for {gate members} $groups {
    if {$gate == ""} {
      foreach inst $members {
        lassign [$inst getLocation] x y
        lappend units [list $x $y [list $inst]]
      }
      continue
    }
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    set order {}
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      lappend order [list $inst_x $inst_y $inst]
    }
    lappend units [list [expr {$x / $count}] [expr {$y / $count}] [lmap point [lsort -real -index 0 $order] {lindex $point 2}]]
  }
  return [concat {*}[serpentine_points $units]]
}

# Each chain keeps to one clock tree: every tree gets a chain, then the longest chains are split until all are
# used, and chains of one tree take strips of equal count from west to east. No chain ends on a synchronizer's
# first stage.
proc stitch_top_chains {count report} {
  set trees [dict create]
  foreach inst [scan_flops] {
    dict lappend trees [clock_root [$inst findITerm CLK]] $inst
  }
  if {[dict size $trees] > $count} {
    error "[dict size $trees] clock trees need more than $count chains"
  }
  set order [lsort -command compare_trees [dict keys $trees]]
  set chains [dict create]
  foreach tree $order {
    dict set chains $tree 1
  }
  for {set used [dict size $trees]} {$used < $count} {incr used} {
    set longest ""
    set longest_length 0
    dict for {tree flops} $trees {
      set length [expr {double([llength $flops]) / [dict get $chains $tree]}]
      if {$length > $longest_length} {
        set longest $tree
        set longest_length $length
      }
    }
    dict incr chains $longest
  }
  set file [open $report w]
  set index 0
  foreach tree $order {
    set points {}
    foreach inst [dict get $trees $tree] {
      lappend points [list [lindex [$inst getLocation] 0] $inst]
    }
    set flops [lmap point [lsort -integer -index 0 $points] {lindex $point 1}]
    set strips [dict get $chains $tree]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * [llength $flops] / $strips}]
      set last [expr {($strip + 1) * [llength $flops] / $strips - 1}]
      set chain [gate_order [lrange $flops $first $last]]
      for {set end [expr {[llength $chain] - 1}]} {$end >= 0 && [crossing_stage [lindex $chain $end]]} {incr end -1} {}
      if {$end < 0} {
        error "chain $index holds only registers fed from ports or other trees"
      }
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
      set lockups [connect_chain $index $chain]
      set crossings 0
      set previous ""
      foreach inst $chain {
        set gate [register_gate $inst]
        if {$previous != "" && $gate != $previous_gate} {
          incr crossings
        }
        set previous $inst
        set previous_gate $gate
      }
      puts $file [format "chain %d  tree %s  length %d  lockups %d  gate changes %d  first %s  last %s" $index $tree \
        [llength $chain] $lockups $crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr index
    }
  }
  close $file
  puts [exec cat $report]
}
