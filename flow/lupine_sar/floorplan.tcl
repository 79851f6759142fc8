source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design lupine_sar
apply_constraints
swap_scan_flops scan_en

# Two rows of four partitions with 10 um channels, and the band between them sized from the crossbar's cut: 110 um
# at least, on the row grid. At 86.4 um the global route overflowed on M2, M4 and M6 beside the banks nearest the
# centre. Partitions step by 1.728 x 4.32 um so that their tracks and rows meet the top's.
set block [ord::get_db_block]
set db [ord::get_db]
set partition [$db findMaster lupine_port]
set micron [$block getDbUnitsPerMicron]
set partition_width [expr {double([$partition getWidth]) / $micron}]
set partition_height [expr {double([$partition getHeight]) / $micron}]
set channel 10.368
set edge_x 5.184
set edge_y 4.32
set band 112.32
set die_width [expr {2 * $edge_x + 4 * $partition_width + 3 * $channel}]
set die_width [expr {ceil($die_width / 1.728) * 1.728}]
set die_height [expr {2 * $edge_y + 2 * $partition_height + $band}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ports 0 to 3 west to east in the north row, 4 to 7 below them mirrored, so the die edge faces out
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {floor(($edge_x + $column * ($partition_width + $channel)) / 1.728) * 1.728}]
}
set south_y $edge_y
set north_y [expr {$die_height - $edge_y - $partition_height}]
set band_y [expr {$south_y + $partition_height}]

# halos, in the partition's own frame, take the channels whole and leave a strip of rows along the die edge
# (the partition's north side) for the cells at the port pins
set halo_x [expr {round($channel / 2 * $micron)}]
set halo_band [expr {round(1.08 * $micron)}]
set halo_edge [expr {round(0.54 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "lupine_port" || ![regexp {port(\d+)$} [$inst getName] -> port]} {
    continue
  }
  set x [lindex $columns [expr {$port % 4}]]
  if {$port < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  odb::dbBox_create $inst $halo_x $halo_band $halo_x $halo_edge
  $inst setPlacementStatus FIRM
}

# bank row along the band's centre line: column c holds bank c (north ports) and bank c + 4 (south ports);
# the two macros of a bank sort next to each other by name, and stand back to back, pins facing out, the
# east one mirrored
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set memory [$db findMaster fakeregfile_128x64]
set memory_width [expr {double([$memory getWidth]) / $micron}]
set memory_height [expr {double([$memory getHeight]) / $micron}]
# on a 2.16 um step the macro's M4 pins meet the M4 tracks and its edges the rows
set memory_y [expr {floor(($band_y + ($band - $memory_height) / 2) / 2.16) * 2.16}]
set halo [expr {round(2.16 * $micron)}]
for {set bank 0} {$bank < [llength $memories] / 2} {incr bank} {
  set column [expr {$bank % 4}]
  set quarter [expr {$bank < 4 ? 1 : 3}]
  set centre [expr {[lindex $columns $column] + $quarter * $partition_width / 4}]
  set west_x [expr {round(($centre - $memory_width) / 0.054) * 0.054}]
  set west [lindex $memories [expr {2 * $bank}]]
  set east [lindex $memories [expr {2 * $bank + 1}]]
  place_macro -macro_name $west -location [list $west_x $memory_y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$west_x + $memory_width}] $memory_y] -orientation MY
  foreach name [list $west $east] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# port p's framer and fabric pins stand on the die edge in front of the same pins of partition p,
# also those that the top masks or registers
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "lupine_port" && [regexp {port(\d+)$} [$inst getName] -> port]} {
    dict set partition_names $port $inst
  }
}
set prefixes {lrx lrx ltx ltx fab_rx frx fab_tx ftx}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(lrx|ltx|fab_rx|fab_tx)(\d+)_(.*)$} $name -> prefix port rest]} {
    set pin [dict get $prefixes $prefix]_$rest
  } elseif {![regexp {^(line_clk|line_rst_n)(\d+)$} $name -> pin port]} {
    continue
  }
  set inst [dict get $partition_names $port]
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$inst getOrient] == "R0" ? $die_height - 0.096 : 0.096}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
  incr placed
}
puts "floorplan: $placed port pins in front of their partitions"

# west edge of the band: AXI below the core clock at the middle, the other clocks, resets and scan above it
set middle [expr {$die_height / 2}]
place_edge_pins west [expr {$band_y + 1}] [expr {$middle - 0.5}] [ports_in_order {axi_*}]
place_edge_pins west [expr {$middle - 0.05}] [expr {$middle + 0.05}] core_clk
place_edge_pins west [expr {$middle + 0.5}] [expr {$band_y + $band - 1}] \
  [ports_in_order {cfg_clk scan_clk core_rst_n cfg_rst_n fab_sync scan_mode scan_en scan_in* scan_out*}]

check_macros

# rows end at the halos; the channels keep none
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -row_min_width 14

# The outermost VDD rails, one row in from the north and south edges, meet few of the M5 straps, which end on
# them, and the static drop along the south one reached 19% at the port buffers. The two rows at each edge take
# no cells: blockages fill the gaps between the taps and end caps there.
set edge_rows [expr {round(0.54 * $micron)}]
set die_top [expr {round($die_height * $micron)}]
set die_right [expr {round($die_width * $micron)}]
set edge_blockages [expr {[block_row_gaps 0 $die_right 0 $edge_rows] + \
  [block_row_gaps 0 $die_right [expr {$die_top - $edge_rows}] $die_top]}]
puts "floorplan: $edge_blockages blockages on the edge rows"

save_stage 1_floorplan
