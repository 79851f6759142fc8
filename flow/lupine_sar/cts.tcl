set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place func
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set micron [micron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]

# the band's centre line lies between the rows of partitions
set partitions [instances_of lupine_port]
set band_low 0
set band_high 1e9
foreach partition $partitions {
  set box [$partition getBBox]
  if {[$partition getOrient] == "MX"} {
    set band_low [expr {max($band_low, double([$box yMax]) / $micron)}]
  } else {
    set band_high [expr {min($band_high, double([$box yMin]) / $micron)}]
  }
}
set centre_y [expr {($band_low + $band_high) / 2}]
set centre_x [expr {$width / 2}]

# root muxes at the west edge, beside their clock pins
set core_mux [root_cell core_clk]
set cfg_mux [root_cell cfg_clk]
place_at $core_mux 1.0 $centre_y
place_at $cfg_mux 1.0 [expr {$centre_y + 4.32}]
set core_root [output_net $core_mux]
set cfg_root [output_net $cfg_mux]

# regional gates: one under or over each partition's clock pin, the band's at the centre
set port_gates {}
foreach partition $partitions {
  set pin [$partition findITerm core_clk]
  set gate [[net_driver [$pin getNet]] getInst]
  set feed [net_driver [[$gate findITerm CLK] getNet]]
  if {![is_clock_gate $gate] || $feed == "" || [$feed getInst] != $core_mux} {
    error "clock: [$partition getName] is not clocked by a regional gate on the core root"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$partition getOrient] == "MX" ? $band_low + 2.16 : $band_high - 2.7}]
  place_at $gate $x $y
  dict set port_gates $gate $x
}
set bank_gates {}
foreach memory [instances_of fakeregfile_128x64] {
  foreach pin {rclk wclk} {
    lappend bank_gates [[net_driver [[$memory findITerm $pin] getNet]] getInst]
  }
}
set band_gate [[net_driver [[[lindex $bank_gates 0] findITerm CLK] getNet]] getInst]
if {![is_clock_gate $band_gate] || [[net_driver [[$band_gate findITerm CLK] getNet]] getInst] != $core_mux} {
  error "clock: the bank gates hang on [$band_gate getName], not on a regional gate"
}
place_at $band_gate [expr {$centre_x + 2.0}] [expr {$centre_y - 4.32}]

# The wrapper's ICGx1 is too weak for a partition's clock pin, the band's tree or a macro's clock pin (a slew of
# 420 ps at a macro, 55 ps of delay to a partition); the same gate, strongest and SLVT like the tree, drives them.
foreach gate [concat [dict keys $port_gates] [list $band_gate] $bank_gates] {
  $gate swapMaster [$db findMaster $gate_cell]
}

# Each macro's gates stand beside its clock pins, outside the macro's edge, the read gate a row above the write
# gate. Left to the placer, bank 4's read gates drifted 80 um towards their enables, and the tree clocked that
# bank's macros up to 100 ps after the others.
foreach memory [instances_of fakeregfile_128x64] {
  set outline [$memory getBBox]
  set row 0
  foreach pin {wclk rclk} {
    set gate [[net_driver [[$memory findITerm $pin] getNet]] getInst]
    set box [[$memory findITerm $pin] getBBox]
    set gate_width [expr {double([[$gate getMaster] getWidth]) / $micron}]
    if {[$box xMin] == [$outline xMin]} {
      set x [expr {double([$outline xMin]) / $micron - $gate_width - 0.5}]
    } else {
      set x [expr {double([$outline xMax]) / $micron + 0.5}]
    }
    place_at $gate $x [expr {double([$box yMin]) / $micron - 0.27 + 0.27 * $row}]
    incr row
  }
}

# enable registers beside their gates, on the ungated tree
foreach gate [concat [dict keys $port_gates] [list $band_gate]] {
  lassign [$gate getLocation] x y
  set offset 1.0
  foreach inst [enable_register $gate] {
    place_at $inst [expr {double($x) / $micron + $offset}] [expr {double($y) / $micron}]
    set offset [expr {$offset + 1.5}]
  }
}

# trunk from the root mux east along the centre line, then a two-level H to the column taps at W/8, 3W/8,
# 5W/8 and 7W/8; each tap feeds the gates of the partitions above and below it
set ungated_loads {}
foreach iterm [net_loads $core_root] {
  set inst [$iterm getInst]
  if {![dict exists $port_gates $inst] && $inst != $band_gate} {
    lappend ungated_loads $iterm
  }
  $iterm disconnect
}
set net [trunk_buffer clock_trunk_root 3.0 $centre_y $core_root]
foreach eighth {1 2 3} {
  set net [trunk_buffer clock_trunk_$eighth [free_x [expr {$eighth * $width / 8}] $centre_y] $centre_y $net]
}
set centre [trunk_buffer clock_centre $centre_x $centre_y $net]
set taps {}
foreach side {west east} sign {-1 1} {
  set net [trunk_buffer clock_h1_$side [expr {$centre_x + $sign * $width / 8}] $centre_y $centre]
  set net [trunk_buffer clock_h2_$side [expr {$centre_x + $sign * $width / 4}] $centre_y $net]
  foreach eighth [expr {$sign < 0 ? {1 3} : {5 7}}] {
    dict set taps $eighth [trunk_buffer clock_tap_$eighth [expr {$eighth * $width / 8}] [expr {$centre_y + 1.08}] $net]
  }
}
dict for {gate x} $port_gates {
  [$gate findITerm CLK] connect [dict get $taps [expr {2 * int($x / ($width / 4)) + 1}]]
}

# The band gate and the ungated registers start at the centre, the configuration registers at their mux. Each
# group of registers stands behind a pad that puts it into the insertion window; the band's pad follows its gate,
# so that the macros' branch beside it can run ahead of the band's registers.
[$band_gate findITerm CLK] connect $centre
set gated [output_net $band_gate]
set band_head [new_cell $trunk_buffer clock_band [expr {$centre_x + 2.0}] [expr {$centre_y - 6.48}]]
set band [new_net clock_band]
foreach iterm [net_loads $gated] {
  move_load $iterm $band
}
[$band_head findITerm Y] connect $band
[$band_head findITerm A] connect $gated

# The ungated registers spread over the whole band, beside every gate and partition: each column's hang on a tree
# of their own behind its tap, as the gates do. One tree from the centre reached them 47 ps too late.
set ungated_nets {}
dict for {eighth tap} $taps {
  set x [expr {$eighth * $width / 8}]
  set head [new_cell $trunk_buffer clock_ungated_$eighth $x [expr {$centre_y + 3.24}]]
  set net [new_net clock_ungated_$eighth]
  [$head findITerm Y] connect $net
  dict set ungated_nets $eighth $net
  [$head findITerm A] connect $tap
}
foreach iterm $ungated_loads {
  set x [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $micron}]
  set eighth [expr {2 * min(3, int($x / ($width / 4))) + 1}]
  $iterm connect [dict get $ungated_nets $eighth]
}

set configuration_head [new_cell $trunk_buffer clock_configuration 4.0 [expr {$centre_y + 4.32}]]
set configuration [new_net clock_configuration]
foreach iterm [net_loads $cfg_root] {
  move_load $iterm $configuration
}
[$configuration_head findITerm Y] connect $configuration
[$configuration_head findITerm A] connect $cfg_root

# the scan lockups between partitions hang on the partition's gated pin; the ungated tree keeps them in the window
dict for {gate x} $port_gates {
  foreach iterm [net_loads [output_net $gate]] {
    if {[is_register [$iterm getInst]]} {
      move_load $iterm [dict get $ungated_nets [expr {2 * int($x / ($width / 4)) + 1}]]
    }
  }
}

# the macros' gates on a branch of their own behind the band gate, so that their pad sets the macros' clock apart
# from the band's registers; left among the registers, the tree clocked the macros 190 ps after them
set macro_head [new_cell $trunk_buffer clock_macros [expr {$centre_x + 4.0}] [expr {$centre_y - 4.32}]]
set macros [new_net clock_macros]
[$macro_head findITerm Y] connect $macros
foreach gate $bank_gates {
  move_load [$gate findITerm CLK] $macros
}
[$macro_head findITerm A] connect $gated

detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|centre|h1|h2|tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees behind the synthesized clock gates first, and the macros' branch, so that the trees above balance those
# branches against their registers; built in one call, the gated branches came 70 ps after the rest.
set gated_nets [list [$macros getName]]
foreach gate [concat [clock_gates_below $band] {*}[lmap net [dict values $ungated_nets] {clock_gates_below $net}]] {
  if {$gate ni $bank_gates} {
    lappend gated_nets [[output_net $gate] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -root_buf $trunk_buffer
[$macro_head findITerm A] disconnect
clock_tree_synthesis -clk_nets [concat [$band getName] [lmap net [dict values $ungated_nets] {$net getName}] [$configuration getName]] \
  -buf_list $tree_buffers -root_buf $trunk_buffer
[$macro_head findITerm A] connect $gated

set ::clock_tree_built 1
apply_constraints
estimate_parasitics -placement

balance_clock_pads 5 {estimate_parasitics -placement}

# repair and placement leave the trunk, the pads and the gates as they stand
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|centre|h1|h2|tap|pad|ungated_[0-9]+$|band$|macros$|configuration$)} [$inst getName]] ||
      [is_clock_gate $inst] && ([dict exists $port_gates $inst] || $inst == $band_gate || $inst in $bank_gates)} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|centre|h1|h2|tap|pad)} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

report_clock_regions $::env(REPORTS_DIR)/6_cts.clock

# the port budgets count from the registers' mean clock arrival once the tree stands
estimate_parasitics -placement
refresh_port_budgets

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
buffer_remaining_inputs BUFx4f_ASAP7_75t_SL $trunk_buffer _cts
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
report_corner_timing 6_cts
report_clock_regions $::env(REPORTS_DIR)/6_cts.clock
save_stage 6_cts
