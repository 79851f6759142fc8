source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Between M5 straps 5.4 um apart, a clock buffer's rail run gave 0.689% of drop (VDD) at an input activity of 0.2,
# against the partition's share of 0.5%. At 2.7 um it gave 0.385% (route-p1), so 2.7 um is the pitch; STRAP_PITCH
# overrides it for a trial.
set m5_pitch [expr {[info exists ::env(STRAP_PITCH)] ? $::env(STRAP_PITCH) : 2.7}]

# M1 and M2 rails under M5 and M6 straps; the top reaches the partition through its M6 pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_supplies

save_stage 2_power
