source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design lupine_port
apply_constraints

# scan twins first, since the outline is sized from the scan netlist
swap_scan_flops scan_en

# tree, repairs and hold buffers add up to 20% to the scan netlist, and the routed partition is held to 58%
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {$cell_area * 1.2 / 0.58}]

# the plan's 95 x 81 um, wide side along the die edge; the die steps by 1.728 x 4.32 um, on which every
# track and row of the top meets the partition's own, also mirrored
set aspect [expr {95.0 / 81.0}]
set margin 1.08
set die_width [expr {ceil((sqrt($core_area * $aspect) + 2 * $margin) / 1.728) * 1.728}]
set die_height [expr {ceil(($core_area / ($die_width - 2 * $margin) + 2 * $margin) / 4.32) * 4.32}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: cell area %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# die edge (north in the north row) in the framer's and fabric's order
set north [ports_in_order {lrx_* ltx_* frx_* ftx_* line_clk line_rst_n}]
place_edge_pins north 0.5 [expr {$die_width - 0.5}] $north

# band edge: buses west of the clock, which stands at the centre, reset and scan east of it
set centre [expr {$die_width / 2}]
set west_side [ports_in_order {wr_* rd_* csr_* slot_*}]
set east_side [ports_in_order {core_rst_n scan_*}]
place_edge_pins south 0.5 [expr {$centre - 0.5}] $west_side
place_edge_pins south [expr {$centre - 0.05}] [expr {$centre + 0.05}] core_clk
place_edge_pins south [expr {$centre + 0.5}] [expr {$die_width - 0.5}] $east_side

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 1_floorplan
