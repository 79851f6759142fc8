foreach library [glob [file join [file dirname [info script]] .. lib *.tcl]] {
  source $library
}

set_thread_count $::env(NUM_CORES)
read_kit {RVT LVT SLVT}
