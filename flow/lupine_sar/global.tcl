source [file join [file dirname [info script]] setup.tcl]

load_stage 2_power

# signals on M2 to M7 at the top (M1 stays with the cells), clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1

save_stage 3_global
