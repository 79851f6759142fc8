source [file join [file dirname [info script]] .. flow lib kit.tcl]

set design $::env(CHECK_DESIGN)
read_kit_lef {RVT LVT SLVT}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# specification: utilization, layers
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer = "M(\d)"} $text -> signal_top
regexp {\ntop_supply_layer = "M(\d)"} $text -> supply_top
set utilization_target 58.0

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "placement: $unplaced instances are not placed"
} else {
  pass "placement: every instance is placed"
}

# utilization of the rows' area less the macros and blocks in it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set block_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set block_area [expr {$block_area + [um $overlap_x] * [um $overlap_y]}]
    }
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $block_area)}]
if {$design == "lupine_port"} {
  # the routed partition is held to 58%; trees, repairs and hold buffers add 8 to 24% to the placed cells
  set lowest [expr {$utilization_target / 1.24}]
  if {$utilization > $utilization_target || $utilization < $lowest} {
    fail [format "utilization: %.1f%% placed, outside %.1f to %.1f%%" $utilization $lowest $utilization_target]
  } else {
    pass [format "utilization: %.1f%% placed, within %.1f to %.1f%%" $utilization $lowest $utilization_target]
  }
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect / (95.0 / 81.0) - 1) > 0.1} {
    fail [format "outline: width over height %.2f, the plan's 1.17" $aspect]
  } else {
    pass [format "outline: %.1f x %.1f um" [um [$die dx]] [um [$die dy]]]
  }
} else {
  pass [format "utilization: %.1f%% of the free core placed" $utilization]
}

# keep-outs: hard blockages and the halos of macros and blocks hold no cell
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo == "NULL"} {
    fail "keep-out: [$inst getName] has no halo"
    continue
  }
  # a halo stands in the master's frame and turns with the instance
  lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  if {[$inst getOrient] in {MX R180}} {
    lassign [list $top $bottom] bottom top
  }
  if {[$inst getOrient] in {MY R180}} {
    lassign [list $right $left] left right
  }
  lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        fail "keep-out: [$inst getName] lies in the $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "keep-out: $intruders cells in keep-outs"
} else {
  pass "keep-out: [llength $keep_outs] keep-outs are free of cells"
}

# pin sides and order
set die [$block getDieArea]
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        return [list north $x $layer]
      }
      if {[$box yMin] == [$die yMin]} {
        return [list south $x $layer]
      }
      if {[$box xMin] == [$die xMin]} {
        return [list west $y $layer]
      }
      if {[$box xMax] == [$die xMax]} {
        return [list east $y $layer]
      }
      return [list inside $x $layer]
    }
  }
  return [list none 0 none]
}

set before $failures
set places [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  dict set places [$bterm getName] $place
  if {[string range [lindex $place 2] 1 end] > $signal_top} {
    fail "pins: [$bterm getName] on [lindex $place 2], above M$signal_top"
  }
}

# groups of one edge, in order along it, within the span from `low` to `high`
proc check_edge {label edge low high patterns} {
  global places
  set previous_high ""
  set previous_label ""
  foreach pattern $patterns {
    set first ""
    set last ""
    set matched 0
    foreach name [dict keys $places] {
      if {![string match $pattern $name]} {
        continue
      }
      incr matched
      lassign [dict get $places $name] side position
      dict unset places $name
      if {$side != $edge || $position < $low || $position > $high} {
        fail "pins: $name of $label lies $side at [um $position], not $edge between [um $low] and [um $high]"
        continue
      }
      if {$first == "" || $position < $first} {
        set first $position
      }
      if {$last == "" || $position > $last} {
        set last $position
      }
    }
    if {$matched == 0} {
      fail "pins: nothing matches $pattern"
    }
    if {$first == ""} {
      continue
    }
    if {$previous_high != "" && $first <= $previous_high} {
      fail "pins: $pattern overlaps or precedes $previous_label on the $edge edge"
    }
    set previous_high $last
    set previous_label $pattern
  }
}

if {$design == "lupine_port"} {
  check_edge "the die edge" north [$die xMin] [$die xMax] {lrx_* ltx_* frx_* ftx_* line_clk line_rst_n}
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock [lindex [dict get $places core_clk] 1]
  if {abs($clock - $centre) > $micron} {
    fail "pins: core_clk at [um $clock], not at the centre [um $centre]"
  }
  check_edge "the band edge" south [$die xMin] [$die xMax] {wr_* rd_* csr_* slot_* core_clk core_rst_n scan_*}
} else {
  check_edge "the west edge" west [$die yMin] [$die yMax] \
    {axi_* core_clk cfg_clk scan_clk core_rst_n cfg_rst_n fab_sync scan_mode scan_en scan_in* scan_out*}
  for {set port 0} {$port < 8} {incr port} {
    set partition [$block findInst u_port$port]
    set box [$partition getBBox]
    set edge [expr {$port < 4 ? "north" : "south"}]
    check_edge "partition $port" $edge [$box xMin] [$box xMax] \
      [list lrx${port}_* ltx${port}_* fab_rx${port}_* fab_tx${port}_* line_clk$port line_rst_n$port]
  }
}
if {[dict size $places]} {
  fail "pins: [dict size $places] ports outside the pin table, such as [lindex [dict keys $places] 0]"
}
if {$failures == $before} {
  pass "pins: every port on its edge and in its group's order"
}

# macro and block orientation
set before $failures
if {$design == "lupine_sar"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set memories {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$master == "lupine_port"} {
      set expected [expr {[$box yMin] > $middle ? "R0" : "MX"}]
      if {$orient != $expected} {
        fail "orientation: [$inst getName] is $orient, its row takes $expected"
      }
    } else {
      lappend memories $inst
    }
  }

  # pins of a memory face away from the macro behind it: R0 has them west, MY east
  set row_y ""
  foreach inst $memories {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$row_y == ""} {
      set row_y [$box yMin]
    } elseif {[$box yMin] != $row_y} {
      fail "orientation: [$inst getName] stands outside the bank row"
    }
    if {$orient ni {R0 MY}} {
      fail "orientation: [$inst getName] is $orient, not R0 or MY"
      continue
    }
    set nearest ""
    set distance ""
    foreach other $memories {
      if {$other == $inst} {
        continue
      }
      set gap [expr {abs(([[$other getBBox] xMin] + [[$other getBBox] xMax]) - ([$box xMin] + [$box xMax]))}]
      if {$distance == "" || $gap < $distance} {
        set nearest $other
        set distance $gap
      }
    }
    set partner_east [expr {[[$nearest getBBox] xMin] > [$box xMin]}]
    if {($orient == "R0") != $partner_east} {
      fail "orientation: [$inst getName] ($orient) faces its pins toward [$nearest getName]"
    }
  }
  if {$failures == $before} {
    pass "orientation: [llength $macros] partitions and macros in their rows and orientations"
  }
} else {
  pass "orientation: no macros in the partition"
}

# scan chains, followed from scan_in through buffers, inverters and lockup latches to scan_out
proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [master_name $iterm]
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[string match SDFH* $master] && $pin == "SI"} {
      lappend found [list flop [$iterm getInst]]
    } elseif {[string match DLL* $master] && $pin == "D"} {
      lappend found [list latch [$iterm getInst]]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin == "A"} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output != "NULL"} {
        set found [concat $found [scan_successors $output]]
      }
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc tree_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm == "NULL"} {
    return none
  }
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return none
    }
    if {[input_port $net] != ""} {
      return [input_port $net]
    }
    set source [driver $net]
    if {$source == ""} {
      return [$net getName]
    }
    set master [master_name $source]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [[$source getInst] findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [[$source getInst] findITerm CLK]
    } else {
      return [[$source getInst] getName]
    }
  }
}

# a first stage takes its D from a port or from a register of another tree, and feeds only a register of its own
proc first_stage {inst} {
  set tree [tree_of $inst]
  set loads {}
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] == "SI"} {
        continue
      }
      if {[regexp {^(BUF|HB)} [master_name $iterm]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D"
      || [tree_of [[lindex $loads 0] getInst]] != $tree} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net != "NULL"} {
    if {[input_port $net] != ""} {
      return 1
    }
    set source [driver $net]
    if {$source == ""} {
      return 0
    }
    set master [master_name $source]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[tree_of [$source getInst]] != $tree}]
    } else {
      return 0
    }
  }
  return 0
}

set scan_total 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_total
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "scan: $plain_flops flip-flops have no place on a chain"
}
set chain_count 8
set stitched 0
set scan_blocks 0
foreach inst $macros {
  if {[[$inst getMaster] findMTerm "scan_in\[0\]"] != "NULL"} {
    incr scan_blocks
  }
}
set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  set length 0
  set tree ""
  set trees {}
  set latched 0
  set last ""
  set ended 0
  set passed {}
  while {$net != "NULL" && $length <= $scan_total} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail "scan: chain $chain branches or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind == "port"} {
      if {$object != "scan_out\[$chain\]"} {
        fail "scan: chain $chain ends on $object"
      }
      set ended 1
      break
    }
    if {$kind == "latch"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }

    # a hardened block's own chain, checked at its level, hangs on a tree of its own
    if {$kind == "block"} {
      set inst [$object getInst]
      if {$tree != "" && !$latched} {
        fail "scan: chain $chain enters [$inst getName] without a lockup latch"
      }
      lappend passed [$inst getName]
      set tree "block [$inst getName]"
      set latched 0
      set last ""
      set net [[$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]] getNet]
      continue
    }
    set flop_tree [tree_of $object]
    if {$tree != "" && $flop_tree != $tree && !$latched} {
      fail "scan: chain $chain changes from $tree to $flop_tree at [$object getName] without a lockup latch"
    }
    if {$flop_tree ni $trees} {
      lappend trees $flop_tree
    }
    set tree $flop_tree
    set latched 0
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} {
    fail "scan: chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  if {[llength $passed] != $scan_blocks || [llength [lsort -unique $passed]] != $scan_blocks} {
    fail "scan: chain $chain passes [llength $passed] of $scan_blocks blocks ($passed)"
  }
  if {$last != "" && [first_stage $last]} {
    fail "scan: chain $chain ends on [$last getName], which may be a synchronizer's first stage"
  }
  incr stitched $length
  dict lappend lengths [join $trees +] $length
  puts [format "     chain %d: %d flops, tree %s, then %d blocks" $chain $length [join $trees +] [llength $passed]]
}
if {$stitched != $scan_total} {
  fail "scan: $stitched of $scan_total scan flops are on the chains"
} else {
  pass "scan: all $scan_total scan flops on $chain_count chains"
}
set all_lengths [concat {*}[dict values $lengths]]
if {[llength $all_lengths]} {
  set mean [expr {double($stitched) / $chain_count}]
  dict for {tree tree_lengths} $lengths {
    if {[tcl::mathfunc::max {*}$tree_lengths] - [tcl::mathfunc::min {*}$tree_lengths] > 1} {
      fail "scan: chains of tree $tree are not balanced ($tree_lengths)"
    }
  }
  # chains keep to one tree, so their lengths follow the trees' sizes; 20% over the mean at most
  if {[tcl::mathfunc::max {*}$all_lengths] > 1.2 * $mean} {
    fail [format "scan: the longest chain has %d flops, over 1.2 times the mean %.0f" \
      [tcl::mathfunc::max {*}$all_lengths] $mean]
  } else {
    pass [format "scan: chains balanced, %d to %d flops" [tcl::mathfunc::min {*}$all_lengths] [tcl::mathfunc::max {*}$all_lengths]]
  }
}

# scan_en reaches every scan flop and clock gate through buffers
set gates 0
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set gate_enables 0
set enable_loads 0
set enable_buffers 0
set enable_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set master [master_name $iterm]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr enable_buffers
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] == "SE"} {
      incr enable_loads
      if {[string match ICG* $master]} {
        incr gate_enables
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $fanout)}]
}
if {$gate_enables != $gates} {
  fail "scan: scan_en reaches the test enable of $gate_enables of $gates clock gates"
}
if {$enable_loads < $scan_total + $gates || $enable_buffers == 0} {
  fail "scan: scan_en reaches $enable_loads scan enables through $enable_buffers buffers"
} else {
  pass "scan: scan_en reaches $enable_loads scan enables, those of all $gates clock gates among them, through $enable_buffers buffers, fanout $enable_fanout at most"
}

# routing layers of the flow's settings, supply layers of the grid
set before $failures
set settings 0
foreach script [glob flow/$design/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_routing_layers .*-signal M(\d)-M(\d)} $line -> low high]} {
      incr settings
      if {$high > $signal_top} {
        fail "layers: [file tail $script] routes signals up to M$high, above M$signal_top"
      }
    }
    if {[regexp {set_routing_layers .*-clock M(\d)-M(\d)} $line -> low high] && $high > $signal_top} {
      fail "layers: [file tail $script] routes clocks up to M$high, above M$signal_top"
    }
  }
  close $file
}
if {$settings == 0} {
  fail "layers: the flow of $design sets no routing layers"
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[string match M* $layer] && $layer ni $supply_layers} {
        lappend supply_layers $layer
      }
    }
  }
}
foreach layer $supply_layers {
  if {[string range $layer 1 end] > $supply_top} {
    fail "layers: supply wires on $layer, above M$supply_top"
  }
}
if {$design == "lupine_sar"} {
  foreach layer {M8 M9} {
    if {$layer ni $supply_layers} {
      fail "layers: the top grid has no straps on $layer"
    }
  }
} else {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] != "M$supply_top"} {
          fail "layers: supply pin [$bterm getName] on [[$box getTechLayer] getName], not M$supply_top"
        }
      }
    }
  }
}
if {$failures == $before} {
  pass "layers: signals up to M$signal_top, supply wires on [lsort $supply_layers]"
}

if {$failures} {
  puts "check_placed $design: FAIL, $failures failures"
  exit 1
}
puts "check_placed $design: PASS"
exit 0
