foreach library [glob [file join [file dirname [info script]] .. lib *.tcl]] {
  source $library
}

set_thread_count $::env(NUM_CORES)
if {[info exists ::env(VIEW_CORNER)]} {
  read_kit {RVT LVT SLVT} $::env(VIEW_CORNER)
} elseif {[info exists ::stage_corners]} {
  read_kit_corners {RVT LVT SLVT} $::stage_corners
} else {
  read_kit {RVT LVT SLVT}
}
