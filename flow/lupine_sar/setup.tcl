foreach library [glob [file join [file dirname [info script]] .. lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] grid.tcl]

set_thread_count $::env(NUM_CORES)

# from the clock tree on, the slow and the fast corner together; the block's views one corner a session
if {[info exists ::env(VIEW_CORNER)]} {
  read_kit {RVT LVT SLVT} $::env(VIEW_CORNER)
} elseif {[info exists ::stage_corners]} {
  read_kit_corners {RVT LVT SLVT} $::stage_corners
} else {
  read_kit {RVT LVT SLVT}
}

# reorder buffer macros and the partition's abstract
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# a hardened block's views stand a corner a file, NAME_slow.lib beside NAME_fast.lib; a macro has one for all
proc block_libraries {corner} {
  set files {}
  foreach liberty $::env(ADDITIONAL_LIBS) {
    lappend files [regsub {_slow\.lib$} $liberty _$corner.lib]
  }
  return $files
}

if {[info exists ::stage_corners]} {
  set block_library_names {}
  set read_files {}
  foreach corner $::stage_corners {
    foreach liberty [block_libraries $corner] {
      if {$liberty ni $read_files} {
        read_liberty $liberty
        lappend read_files $liberty
      }
      dict lappend block_library_names $corner [library_name $liberty]
    }
  }
  # each corner's scene takes the kit's libraries of that corner and the blocks' views of it
  rename scene_libraries kit_scene_libraries
  proc scene_libraries {corner} {
    return [concat [kit_scene_libraries $corner] [dict get $::block_library_names $corner]]
  }
} elseif {[info exists ::env(VIEW_CORNER)]} {
  foreach liberty [block_libraries $::env(VIEW_CORNER)] {
    read_liberty $liberty
  }
} else {
  foreach liberty $::env(ADDITIONAL_LIBS) {
    read_liberty $liberty
  }
}

# Port budgets with a reference pin, as read when a stage loads, counted their hold side 60 to 90 ps early, seen on
# the fabric inputs; read again plainly once the stage's parasitics stand, they count from the pin's arrival. The
# first read has checked every object query already. The main mode is read last and stays current.
proc refresh_port_budgets {} {
  set modes [stage_modes]
  foreach mode [lreverse [dict keys $modes]] {
    set_mode $mode
    read_sdc -mode $mode [dict get $modes $mode]
  }
}

# The extraction reaches the timer only through a SPEF written and read again; without that, the stages after
# routing timed the wires by estimate, and balanced the clock 155 ps earlier than sign-off measured it. The
# technology gives the cuts no resistance, so the platform's via resistances are set first, in ohms, as sign-off's
# extraction sets them.
proc extract_wires {spef} {
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 V9} ohms {17.2 17.2 17.2 11.8 11.8 8.2 8.2 6.3 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics [dict create slow $spef typical $spef fast $spef]
}

# the nets whose pins an edit changed or moved lose their wires, and the router routes them again
proc route_touched_nets {state {name 8_eco}} {
  set touched [touched_nets $state]
  foreach net $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(REPORTS_DIR)/$name.drc -verbose 1
}
