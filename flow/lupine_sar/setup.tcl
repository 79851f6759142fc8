foreach library [glob [file join [file dirname [info script]] .. lib *.tcl]] {
  source $library
}

set_thread_count $::env(NUM_CORES)
read_kit {RVT LVT SLVT}

# reorder buffer macros and the placed partition's abstract
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ADDITIONAL_LIBS) {
  read_liberty $liberty
}
