source [file join [file dirname [info script]] setup.tcl]

load_stage 2_power

# signals on M2 to M6 (M1 stays with the cells), clocks from M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# first placement with the netlist's clock gates, before the chains exist
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

save_stage 3_global
