# ASAP7's scan flop SDFH has the same QN as DFFHQN, so the swap keeps every register's polarity
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive threshold]} {
      continue
    }
    set name [$inst getName]
    $inst rename ${name}_replaced
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$iterm isSpecial]} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"

  # synthesis ties the test enable of its own gates low, and in shift they must pass every edge
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net != "NULL" && $net == $enable} {
      continue
    }
    set driver [expr {$net == "NULL" ? "" : [net_driver $net]}]
    if {$net != "NULL" && ($driver == "" || ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
      error "scan: the test enable of clock gate [$inst getName] is driven by logic"
    }
    $test_enable disconnect
    if {$net != "NULL"} {
      remove_unloaded $net
    }
    $test_enable connect $enable
    incr opened
  }
  puts "scan: $opened clock gates take their test enable from $enable_port"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock tree of a register: its clock pin followed back through buffers, inverters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set port [input_port $net]
    if {$port != ""} {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver == ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
  }
}

# a synchronizer's first stage takes a port or another tree's register, and feeds one register of its own tree
proc crossing_stage {inst} {
  set tree [clock_root [$inst findITerm CLK]]
  set output [[$inst findITerm QN] getNet]
  if {$output == "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [buffered_loads $output] {
    if {[[$iterm getMTerm] getName] != "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D"} {
    return 0
  }
  set clock [[[lindex $loads 0] getInst] findITerm CLK]
  if {$clock == "NULL" || [clock_root $clock] != $tree} {
    return 0
  }
  set iterm [$inst findITerm D]
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL" || [input_port $net] != ""} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver == ""} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$source findITerm A]
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
      return [expr {[clock_root [$source findITerm CLK]] != $tree}]
    } else {
      return 0
    }
  }
}

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# serpentine order in columns about two microns wide, starting and ending at the south
proc serpentine {flops} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set west [lindex $points 0 0]
  set east [lindex $points end 0]
  set columns [expr {max(2, 2 * round(($east - $west) / (4.0 * $micron)))}]
  set width [expr {double($east - $west + 1) / $columns}]
  set buckets [lrepeat $columns {}]
  foreach point $points {
    set column [expr {int(([lindex $point 0] - $west) / $width)}]
    lset buckets $column [concat [lindex $buckets $column] [list $point]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 [lindex $buckets $column]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# placement repairs may have buffered the chain's nets already
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffered_driver {net} {
  set driver [net_driver $net]
  while {$driver != "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# buffers and ties left driving nothing
proc remove_unloaded {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unloaded $input
  }
}

proc insert_lockup {name clock_net data_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [scan_net ${name}_q]
  [$latch findITerm Q] connect $output
  return $latch
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# from scan_in to scan_out, or at a level with hardened blocks, to the first block's chain input
proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  if {[$input getNet] == "NULL"} {
    $input connect [scan_net "scan_in\[$index\]"]
  }
  set previous_net [$input getNet]
  set tail ""
  foreach iterm [buffered_loads $previous_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tail $iterm
      set tail_net [$iterm getNet]
      $iterm disconnect
      remove_unloaded $tail_net
    }
  }

  # a lockup latch holds the shifted bit for half a cycle where the chain changes tree
  set previous ""
  set lockups 0
  foreach inst $chain {
    if {$previous != "" && [clock_root [$previous findITerm CLK]] != [clock_root [$inst findITerm CLK]]} {
      set latch [insert_lockup scan_lockup_${index}_$lockups [[$previous findITerm CLK] getNet] $previous_net]
      place_beside $latch $previous
      set previous_net [[$latch findITerm Q] getNet]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] == "NULL"} {
      $output connect [scan_net [$inst getName]_scan_q]
    }
    set previous_net [$output getNet]
    set previous $inst
  }

  # a block's chain hangs on another tree; an output replaces the tie of the netlist
  if {$tail != ""} {
    set latch [insert_lockup scan_lockup_${index}_$lockups [[$previous findITerm CLK] getNet] $previous_net]
    place_beside $latch $previous
    $tail connect [[$latch findITerm Q] getNet]
    return [incr lockups]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  remove_unloaded $tie_net
  $output connect $previous_net
  return $lockups
}

# between two hardened blocks of one chain, clocked by the block that shifts out
proc lock_block_chains {input_pattern clock_pin} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![string match $input_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [buffered_driver $net]
      if {$driver == "" || ![[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set source [$driver getInst]
      $iterm disconnect
      set latch [insert_lockup scan_lockup_[$source getName]_$count [[$source findITerm $clock_pin] getNet] $net]
      $iterm connect [[$latch findITerm Q] getNet]
      set pin [$driver getBBox]
      $latch setLocation [$pin xMin] [$pin yMin]
      $latch setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

proc compare_trees {first second} {
  set first_inner [string match */* $first]
  set second_inner [string match */* $second]
  if {$first_inner != $second_inner} {
    return [expr {$first_inner - $second_inner}]
  }
  return [string compare $first $second]
}

# each chain keeps to one clock tree; every tree gets a chain, then the longest chains are split until all are used
proc stitch_scan_chains {count report} {
  set trees [dict create]
  foreach inst [scan_flops] {
    dict lappend trees [clock_root [$inst findITerm CLK]] $inst
  }
  if {[dict size $trees] > $count} {
    error "[dict size $trees] clock trees need more than $count chains"
  }
  # trees from a port first, then by name, so that the partition's line clock chains take the highest indices and
  # the top's configuration clock chain the lowest, where it meets a core clock chain of the partitions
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

  # chains of one tree take strips of equal count from west to east
  set file [open $report w]
  set index 0
  foreach tree $order {
    set points {}
    foreach inst [dict get $trees $tree] {
      lappend points [list [lindex [$inst getLocation] 0] $inst]
    }
    set flops {}
    foreach point [lsort -integer -index 0 $points] {
      lappend flops [lindex $point 1]
    }
    set strips [dict get $chains $tree]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * [llength $flops] / $strips}]
      set last [expr {($strip + 1) * [llength $flops] / $strips - 1}]
      set chain [serpentine [lrange $flops $first $last]]

      # no chain ends on a synchronizer's first stage
      for {set end [expr {[llength $chain] - 1}]} {$end >= 0 && [crossing_stage [lindex $chain $end]]} {incr end -1} {}
      if {$end < 0} {
        error "chain $index holds only registers fed from ports or other trees"
      }
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

      set lockups [connect_chain $index $chain]
      puts $file [format "chain %d  tree %s  length %d  lockups %d  first %s  last %s" $index $tree \
        [llength $chain] $lockups [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr index
    }
  }
  close $file
  puts [exec cat $report]
}

# The next element of a chain behind a net: a scan flop's SI, a lockup latch's D or a scan output, reached through
# buffers and inverters. Returns the pin (iterm or bterm) and the inversions on the way.
proc chain_successor {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin == "SI" || [string match DLL* $master] && $pin == "D"} {
        lappend found [list $iterm $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: [$net getName] leads to [llength $found] chain elements, not one"
  }
  return [lindex $found 0]
}

# The chains as the netlist has them, one line for each element from scan_in to scan_out, with the clock tree and
# the parity of the inversions from the scan input to the element's data pin. Names are the netlist's, without the
# escapes of the database. Every scan flop lies on one chain.
proc write_scan_chains {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [join {chain position instance cell tree inverted} "\t"]
  set seen 0
  for {set index 0} {[set input [$block findBTerm "scan_in\[$index\]"]] != "NULL"} {incr index} {
    set net [$input getNet]
    set parity 0
    for {set position 0} {1} {incr position} {
      lassign [chain_successor $net] pin inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {[string match *BTerm* $pin]} {
        puts $out [join [list $index $position [$pin getName] port - $parity] "\t"]
        break
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
      puts $out [join [list $index $position $name $master [clock_root [$inst findITerm CLK]] $parity] "\t"]
      if {[string match SDFH* $master]} {
        set net [[$inst findITerm QN] getNet]
        set parity [expr {1 - $parity}]
        incr seen
      } else {
        set net [[$inst findITerm Q] getNet]
      }
    }
  }
  close $out
  set flops [llength [scan_flops]]
  if {$seen != $flops} {
    error "scan: the chains hold $seen of the $flops scan flops"
  }
  puts "scan: $index chains hold all $flops scan flops; see $file"
}
