set trunk_buffer BUFx12f_ASAP7_75t_SL
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_cell ICGx8DC_ASAP7_75t_SL

# insertion at the slow corner in ps: the middle of the window of 460 to 560, and how far the macros' clock
# runs ahead of the band's registers
set insertion_target 510.0
set macro_lead 15.0

# How far the band's and the ungated registers sit after the partitions' at the slow corner. The partitions' own
# trees and the trunk put their registers at 536 ps with the root pad at its least, and the band spreads some 45
# ps, so any lag puts the band's latest registers past the window's end of 560 ps (route-22: 569.6 ps at 10 ps).
set register_lag 0.0
# pads are SLVT like the tree, so that they follow it from corner to corner; delays at the slow corner, in ps
set pad_long HB4xp67_ASAP7_75t_SL
set pad_long_delay 52.0
set pad_short BUFx2_ASAP7_75t_SL
set pad_short_delay 18.0

proc micron {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the cell that the clock port feeds behind its buffers, a root mux
proc root_cell {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      error "clock: $port feeds [llength $loads] pins, not one root mux"
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [output_net $inst]
  }
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# the register behind a gate's enable, through buffers and inverters
proc enable_register {gate} {
  set iterm [$gate findITerm ENA]
  set path {}
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver == ""} {
      error "clock: the enable of [$gate getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[regexp {^(SDF|DFF)} $master]} {
      return $path
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "clock: the enable of [$gate getName] comes from $master, not a register"
    }
    set iterm [$inst findITerm A]
  }
}

proc place_at {inst x y} {
  set micron [micron]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "clock: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_at $inst $x $y
  return $inst
}

# the net that a new cell drives; a netlist with a net and a cell of one name can't be read again
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  return $net
}

# a buffer at x y and the new net that it drives
proc trunk_buffer {name x y input_net} {
  set inst [new_cell $::trunk_buffer $name $x $y]
  [$inst findITerm A] connect $input_net
  set output [new_net $name]
  [$inst findITerm Y] connect $output
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A chain of delay cells from a net to one pin, in place of the chain of that name. The trunk, the pads and the
# heads are kept from repairs; the chain is made with that held off, and the new chain is kept as the old one was.
proc pad_chain {name from_net to_iterm masters x y} {
  set block [ord::get_db_block]
  set head [$to_iterm getInst]
  set kept [$head isDoNotTouch]
  set from_kept [$from_net isDoNotTouch]
  $head setDoNotTouch 0
  $from_net setDoNotTouch 0
  set old_nets {}
  foreach net [$block getNets] {
    if {[string match ${name}_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend old_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  $to_iterm disconnect
  set net $from_net
  set made {}
  set index 0
  foreach master $masters {
    set inst [new_cell $master ${name}_$index $x $y]
    [$inst findITerm A] connect $net
    set net [new_net ${name}_$index]
    [$inst findITerm Y] connect $net
    lappend made $inst $net
    incr index
  }
  $to_iterm connect $net
  foreach object [concat $made [list $head]] {
    $object setDoNotTouch $kept
  }
  $from_net setDoNotTouch $from_kept
}

# the pads' cells' delays at the slow corner, measured where the pads have cells of a kind
proc calibrate_pads {} {
  set delays [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      set delay [expr {[clock_arrival [sta_pin [$inst findITerm Y]] slow] - [clock_arrival [sta_pin [$inst findITerm A]] slow]}]
      dict lappend delays [[$inst getMaster] getName] $delay
    }
  }
  if {[dict exists $delays $::pad_long]} {
    set ::pad_long_delay [mean [dict get $delays $::pad_long]]
  }
  if {[dict exists $delays $::pad_short]} {
    set ::pad_short_delay [mean [dict get $delays $::pad_short]]
  }
}

# delay cells for a pad of some ps at the slow corner: the mix of long and short cells nearest to it, the fewest
# cells among equals
proc pad_cells {delay} {
  set best {}
  set best_miss [expr {abs($delay)}]
  for {set long 0} {$long * $::pad_long_delay <= $delay + $::pad_long_delay} {incr long} {
    set short [expr {max(0, int(round(($delay - $long * $::pad_long_delay) / $::pad_short_delay)))}]
    set miss [expr {abs($delay - $long * $::pad_long_delay - $short * $::pad_short_delay)}]
    if {$miss < $best_miss - 1.0} {
      set best [concat [lrepeat $long $::pad_long] [lrepeat $short $::pad_short]]
      set best_miss $miss
    }
  }
  return $best
}

# the nearest free x on the row at y, clear of macros, blocks and their halos
proc free_x {x y} {
  set micron [micron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set low_x [expr {double([$box xMin]) / $micron - 3}]
    set high_x [expr {double([$box xMax]) / $micron + 3}]
    set low_y [expr {double([$box yMin]) / $micron - 3}]
    set high_y [expr {double([$box yMax]) / $micron + 3}]
    if {$halo != "NULL"} {
      set low_x [expr {$low_x - double([$halo xMin]) / $micron}]
      set high_x [expr {$high_x + double([$halo xMax]) / $micron}]
    }
    if {$y >= $low_y && $y <= $high_y && $x >= $low_x && $x <= $high_x} {
      return [expr {$x - $low_x < $high_x - $x ? $low_x : $high_x}]
    }
  }
  return $x
}

# the rising clock at a pin, midway between its early and late arrival, at one corner of the functional mode
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene func_$corner -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "clock: no rising arrival at [get_full_name $pin]"
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# register clock pins downstream of a net, through buffers, inverters and clock gates; macros and blocks apart
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    } elseif {[is_register $inst]} {
      lappend sinks $iterm
    } elseif {[is_clock_gate $inst] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [output_net $inst]
      if {$output != "NULL"} {
        set sinks [concat $sinks [clock_sinks $output]]
      }
    }
  }
  return $sinks
}

# mean arrival over an even sample of sinks
proc mean_arrival {sinks corner {sample 200}} {
  set step [expr {max(1, [llength $sinks] / $sample)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set total [expr {$total + [clock_arrival [sta_pin [lindex $sinks $index]] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# the text between a key and the next quote-bracketed list after it, such as values("...")
proc quoted_after {text key start} {
  set at [string first $key $text $start]
  if {$at < 0} {
    return ""
  }
  set open [string first "(\"" $text $at]
  set close [string first "\")" $text $open]
  return [string range $text [expr {$open + 2}] [expr {$close - 1}]]
}

# the mean of the earliest and the latest register behind a block's clock pin, at the pin's slew, from its view
proc view_clock_latency {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: $library has no pin $pin"
  }
  set block [string range $text $start [string first "pin(\"" $text [expr {$start + 1}]]]
  set latencies {}
  foreach side {min max} {
    set at [string first "${side}_clock_tree_path" $block]
    if {$at < 0} {
      error "clock: $library gives no $side clock tree path for $pin"
    }
    set rise [string first "cell_rise(" $block $at]
    set template [string range $block [expr {$rise + 10}] [expr {[string first ")" $block $rise] - 1}]]
    set values [split [string map {" " ""} [quoted_after $block values $rise]] ,]
    if {$template == "scalar"} {
      lappend latencies [lindex $values 0]
      continue
    }
    set index [split [string map {" " ""} [quoted_after $text index_1 [string first "lu_table_template($template)" $text]]] ,]
    set latency [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      set low [lindex $index [expr {$point - 1}]]
      set high [lindex $index $point]
      if {$slew <= $high} {
        set low_value [lindex $values [expr {$point - 1}]]
        set high_value [lindex $values $point]
        set latency [expr {$low_value + ($high_value - $low_value) * (max($slew, $low) - $low) / ($high - $low)}]
        break
      }
    }
    lappend latencies $latency
  }
  return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

proc library_name {liberty} {
  set file [open $liberty]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      close $file
      return $name
    }
  }
  close $file
  error "$liberty names no library"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock gates below a net, through buffers
proc clock_gates_below {net} {
  set gates {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set gates [concat $gates [clock_gates_below [output_net $inst]]]
    }
  }
  return $gates
}

# a hardened block's timing view at a corner
proc view_library {master corner} {
  foreach liberty [block_libraries $corner] {
    if {[string match ${master}_* [library_name $liberty]]} {
      return $liberty
    }
  }
  error "clock: no view of $master at the $corner corner"
}

# register insertion inside each partition: its clock pin's arrival and its view's tree
proc partition_insertions {corner} {
  set found {}
  foreach partition [instances_of lupine_port] {
    set pin [sta_pin [$partition findITerm core_clk]]
    set latency [view_clock_latency [view_library lupine_port $corner] core_clk [get_property $pin slew_max]]
    dict set found [$partition getName] [list [clock_arrival $pin $corner] $latency]
  }
  set insertions {}
  dict for {name values} $found {
    dict set insertions $name [tcl::mathop::+ {*}$values]
  }
  return $insertions
}

proc arrivals {iterms corner} {
  set times {}
  foreach iterm $iterms {
    lappend times [clock_arrival [sta_pin $iterm] $corner]
  }
  return $times
}

# insertion, spread and trunk arrival by region, at each corner, in ps
proc report_clock_regions {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  set regions [dict create]
  dict set regions band [clock_sinks [output_net [band_gate]]]
  set ungated {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_ungated_[0-9]+$} [$inst getName]]} {
      set ungated [concat $ungated [clock_sinks [output_net $inst]]]
    }
  }
  dict set regions ungated $ungated
  dict set regions configuration [clock_sinks [output_net [$block findInst clock_configuration]]]
  set memory_pins {}
  foreach memory [instances_of fakeregfile_128x64] {
    lappend memory_pins [$memory findITerm rclk] [$memory findITerm wclk]
  }
  dict set regions macros $memory_pins
  foreach corner $::stage_corners {
    puts $file "corner $corner"
    set pins {}
    set all {}
    foreach partition [instances_of lupine_port] {
      lappend pins [clock_arrival [sta_pin [$partition findITerm core_clk]] $corner]
    }
    lassign [spread $pins] low high
    puts $file [format "  trunk at the partitions' clock pins  %.1f to %.1f, spread %.1f" $low $high [expr {$high - $low}]]
    set insertions [dict values [partition_insertions $corner]]
    lassign [spread $insertions] low high
    puts $file [format "  partitions' registers (pin and view)  mean %.1f, %.1f to %.1f" [mean $insertions] $low $high]
    set all [concat $all $insertions]
    set core {}
    dict for {label iterms} $regions {
      set times [arrivals $iterms $corner]
      lassign [spread $times] low high
      puts $file [format "  %-36s %5d pins, mean %.1f, %.1f to %.1f, spread %.1f" $label [llength $times] [mean $times] \
        $low $high [expr {$high - $low}]]
      if {$label != "configuration"} {
        set all [concat $all $times]
        if {$label != "macros"} {
          set core [concat $core $times]
        }
      } else {
        set configuration [mean $times]
      }
    }
    lassign [spread $all] low high
    puts $file [format "  core clock, all regions               %.1f to %.1f, spread %.1f" $low $high [expr {$high - $low}]]
    puts $file [format "  configuration against the top's core registers  %+.1f" [expr {$configuration - [mean $core]}]]
  }
  close $file
  puts [exec cat $file_name]
}

# the regional gate above the macros' gates
proc band_gate {} {
  set memory [lindex [instances_of fakeregfile_128x64] 0]
  set iterm [[[net_driver [[$memory findITerm rclk] getNet]] getInst] findITerm CLK]
  while {1} {
    set inst [[net_driver [$iterm getNet]] getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# Each pad's ends, from the cells that it feeds: the root's pad feeds the trunk, the others the head of their group
# of registers. The pad starts on the net that its first cell reads, or the head's own where it has none.
proc clock_pads {} {
  set block [ord::get_db_block]
  set pads [dict create]
  foreach head [$block getInsts] {
    set head_name [$head getName]
    if {$head_name == "clock_trunk_root"} {
      set name clock_pad_root
    } elseif {[regexp {^clock_(band|macros|configuration|ungated_[0-9]+)$} $head_name -> group]} {
      set name clock_pad_$group
    } else {
      continue
    }
    set first [$block findInst ${name}_0]
    set from [expr {$first == "NULL" ? [[$head findITerm A] getNet] : [[$first findITerm A] getNet]}]
    lassign [$head getLocation] x y
    dict set pads $name [list $from [$head findITerm A] [expr {double($x) / [micron]}] [expr {double($y) / [micron]}]]
  }
  return $pads
}

proc pad_delay {name} {
  lassign [dict get [clock_pads] $name] from to
  return [expr {[clock_arrival [sta_pin $to] slow] - [clock_arrival [sta_pin [net_driver $from]] slow]}]
}

# The registers behind each head, and the macros' clock pins
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach head [$block getInsts] {
    if {[regexp {^clock_(band|configuration|ungated_[0-9]+)$} [$head getName] -> group]} {
      dict set groups $group [clock_sinks [output_net $head]]
    }
  }
  set pins {}
  foreach memory [instances_of fakeregfile_128x64] {
    lappend pins [$memory findITerm rclk] [$memory findITerm wclk]
  }
  dict set groups macros $pins
  return $groups
}

# how far each group of registers stands from where its pad should put it, in ps at the slow corner: the
# partitions' registers to the middle of the window by the root's pad, which moves every core register alike, the
# band's and the ungated against the partitions, the macros a little ahead of them, which leaves hold room at their
# inputs, and the configuration registers as far after the partitions at the slow corner as they run ahead of
# them at the fast one (configuration_shift)
proc pad_shifts {groups} {
  set partition_mean [mean [dict values [partition_insertions slow]]]
  set root_shift [expr {max($::insertion_target - $partition_mean, -[pad_delay clock_pad_root])}]
  set shifts [dict create clock_pad_root $root_shift]
  dict for {group sinks} $groups {
    set arrival [expr {$group == "macros" ? [mean [arrivals $sinks slow]] : [mean_arrival $sinks slow]}]
    if {$group == "configuration"} {
      dict set shifts clock_pad_$group [expr {[configuration_shift $sinks $partition_mean] + $root_shift}]
      continue
    }
    set target [expr {$partition_mean + ($group == "macros" ? -$::macro_lead : $::register_lag)}]
    dict set shifts clock_pad_$group [expr {$target - $arrival}]
  }
  puts "clock: partitions at [format %.1f $partition_mean] ps, pads short by $shifts"
  return $shifts
}

# The configuration tree is mostly cells and the core tree's trunk mostly wire, so at the fast corner cfg_clk runs
# further ahead of core_clk's mean than at the slow one (route-7: level at SS, 34 ps ahead at FF). Its pad is set so
# that the two offsets from the partitions' mean, which is most of core_clk's registers, are equal and opposite:
# a pad's delay at the fast corner is its delay at the slow one times the cells' ratio.
proc configuration_shift {sinks partition_mean} {
  set slow_offset [expr {[mean_arrival $sinks slow] - $partition_mean}]
  set fast_offset [expr {[mean_arrival $sinks fast] - [mean [dict values [partition_insertions fast]]]}]
  set ratio [pad_corner_ratio]
  set shift [expr {-($slow_offset + $fast_offset) / (1.0 + $ratio)}]
  puts [format "clock: cfg_clk %+.1f ps from the partitions at the slow corner, %+.1f at the fast, pad ratio %.3f, shift %+.1f" \
    $slow_offset $fast_offset $ratio $shift]
  return $shift
}

# the pads' delay at the fast corner against the slow one, over every pad cell
proc pad_corner_ratio {} {
  set slow 0.0
  set fast 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      set input [sta_pin [$inst findITerm A]]
      set output [sta_pin [$inst findITerm Y]]
      set slow [expr {$slow + [clock_arrival $output slow] - [clock_arrival $input slow]}]
      set fast [expr {$fast + [clock_arrival $output fast] - [clock_arrival $input fast]}]
    }
  }
  return [expr {$slow > 0 ? $fast / $slow : 0.6}]
}

proc pad_masters {name} {
  set masters {}
  for {set index 0} {[set inst [[ord::get_db_block] findInst ${name}_$index]] != "NULL"} {incr index} {
    lappend masters [[$inst getMaster] getName]
  }
  return $masters
}

# A pad's new length counts from its measured delay, and its cells' delays are measured too. A pad also loads what
# drives it and cells of one kind differ along a chain, so this goes in rounds, each ending with the given step that
# brings the parasitics up to date, and each pad ends with the cells that came nearest.
proc balance_clock_pads {rounds refresh} {
  set groups [clock_groups]
  set best [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    calibrate_pads
    set shifts [pad_shifts $groups]
    dict for {name shift} $shifts {
      if {![dict exists $best $name] || abs($shift) < [lindex [dict get $best $name] 0]} {
        dict set best $name [list [expr {abs($shift)}] [pad_masters $name]]
      }
    }
    set changes [dict create]
    dict for {name shift} $shifts {
      if {$round < $rounds && abs($shift) > $::pad_short_delay / 2} {
        dict set changes $name [pad_cells [expr {[pad_delay $name] + $shift}]]
      } elseif {$round == $rounds && abs($shift) > [lindex [dict get $best $name] 0] + 2.0} {
        dict set changes $name [lindex [dict get $best $name] 1]
      }
    }
    if {![dict size $changes]} {
      break
    }
    set pads [clock_pads]
    dict for {name masters} $changes {
      lassign [dict get $pads $name] from to x y
      pad_chain $name $from $to $masters $x $y
    }
    detailed_placement
    uplevel #0 $refresh
  }
}

# the largest slew, in ps, at a pin in a corner's functional scene
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scene func_$corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "clock: no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

# Clock pins of registers, gates and macros over the limit, in ps at the corner, move to a copy of their net's
# driver beside them, fed from the driver's own input, so that they stay at the tree's level; behind a gate or a root
# they move behind a new buffer instead. The number of cells added is returned.
proc buffer_slow_clock_pins {limit corner buffer} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set worst 0.0
  set pins 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set slow {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {!([is_register $inst] || [is_clock_gate $inst] || [[$inst getMaster] getName] == "fakeregfile_128x64")} {
        continue
      }
      incr pins
      set slew [pin_slew [sta_pin $iterm] $corner]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lappend slow $iterm
      }
    }
    if {![llength $slow]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $slow {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $micron / [llength $slow]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $micron / [llength $slow]}]
    }
    set name clock_slew_[incr added]
    set driver [net_driver $net]
    set driver_inst [expr {$driver == "" ? "NULL" : [$driver getInst]}]
    if {$driver_inst != "NULL" && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
      $copy setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
      set new_net [odb::dbNet_create $block ${name}_out]
      $new_net setSigType CLOCK
      [$copy findITerm Y] connect $new_net
      foreach iterm $slow {
        $iterm disconnect
        $iterm connect $new_net
      }
      set how "a copy of [$driver_inst getName]"
    } else {
      insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [lmap iterm $slow {sta_pin $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out
      # the tool may number the names that it is given: the new net is the one that the moved pins now hang on
      set new_net [[lindex $slow 0] getNet]
      if {$new_net == $net} {
        error "clock: no buffer was inserted on [$net getName]"
      }
      $new_net setSigType CLOCK
      set how "a new $buffer"
    }
    puts [format "clock: %d pins of %s over %.1f ps at %s moved to %s at (%.1f, %.1f)" [llength $slow] \
      [$net getName] $limit $corner $how $x $y]
  }
  puts [format "clock: %d clock pins, worst slew %.1f ps at %s; %d cells added" $pins $worst $corner $added]
  return $added
}
