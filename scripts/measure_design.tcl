set measure_start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::measure_start}] s"
}

proc measure_fail {message} {
  puts "$::measure_name: FAIL, $message"
  exit 1
}

proc measure_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  if {$default == "required"} {
    measure_fail "$name is not set"
  }
  return $default
}

proc measure_file {path} {
  if {![file isfile $path]} {
    measure_fail "$path is missing"
  }
  return $path
}

proc quiet {id} {
  if {[info commands suppress_message] != ""} {
    suppress_message STA $id
  } else {
    suppress_msg $id
  }
}

# one corner a session, since with several loaded a generated clock's latency mixes them
proc read_corner {corner} {
  set platform [measure_env PLATFORM_DIR required]
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    measure_fail "corner $corner is none of slow, typical, fast"
  }
  set process [dict get {slow SS typical TT fast FF} $corner]
  quiet 1212
  foreach threshold {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      # the kit has two fast SIMPLE libraries; the older one matches the other families
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*]] 0]
    }
  }
  read_liberty [measure_file $platform/lib/NLDM/fakeregfile_128x64.lib]
  foreach library [measure_env MEASURE_LIBS] {
    read_liberty [measure_file $library]
  }
}

# the top's netlist with every partition in its own netlist, or a partition alone, and the parasitics of each level
proc read_design {} {
  set top [measure_env MEASURE_TOP required]
  set netlists {}
  foreach netlist [measure_env MEASURE_NETLISTS required] {
    read_verilog [measure_file $netlist]
  }
  quiet 198
  link_design $top

  set spef [measure_env MEASURE_SPEF]
  set block_spef [measure_env MEASURE_BLOCK_SPEF]
  set block [measure_env MEASURE_BLOCK]
  set parasitics "none"
  if {$spef != ""} {
    read_spef [measure_file $spef]
    set parasitics [file tail $spef]
  }
  if {$block_spef != ""} {
    measure_file $block_spef
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $block_spef
    }
    append parasitics ", [file tail $block_spef] at [llength $instances] instances"
  }
  puts "$::measure_name: $top, parasitics: $parasitics"
}

# sinks of the clock tree: flip-flops, and both clock pins of each macro, which Liberty may not list as a register's
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks $pin
    }
  }
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach name {rclk wclk} {
      lappend sinks [get_pins [get_full_name $macro]/$name]
    }
  }
  return $sinks
}

proc region_of {name} {
  if {[regexp {^(u_port\d+)/} $name -> region]} {
    return $region
  }
  return [measure_env MEASURE_TOP]
}

# {clock seconds}: the rising clock edge's arrival at a pin, midway between early and late, for clocks not inverted
proc rise_arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] || $mark != "^"} {
        continue
      }
      dict lappend times $clock [$path arrival]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}
