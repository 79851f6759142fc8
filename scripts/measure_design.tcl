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
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*]]
      if {![llength $found]} {
        measure_fail "no $family $threshold library at the $corner corner in $platform"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [measure_file $platform/lib/NLDM/fakeregfile_128x64.lib]
  foreach library [measure_env MEASURE_LIBS] {
    read_liberty [measure_file $library]
  }
}

# The top's netlist with every partition in its own netlist, or a partition alone, and the parasitics of each
# level: the top's file once, the partition's file at each instance. An extracted stage must bring both.
proc read_design {} {
  set top [measure_env MEASURE_TOP required]
  foreach netlist [measure_env MEASURE_NETLISTS required] {
    read_verilog [measure_file $netlist]
  }
  quiet 198
  if {[catch {link_design $top} message] || ![llength [get_cells -quiet *]]} {
    measure_fail "the netlists do not link as $top: $message"
  }

  # Timing views read after the link leave the partitions flat, and give the constraints the figures that they take
  # from a view, such as the partition's line clock insertion.
  foreach library [measure_env MEASURE_VIEWS] {
    read_liberty [measure_file $library]
  }

  set spef [measure_env MEASURE_SPEF]
  set block_spef [measure_env MEASURE_BLOCK_SPEF]
  set block [measure_env MEASURE_BLOCK]
  set extracted [measure_env MEASURE_EXTRACTED 0]
  if {$extracted && $spef == ""} {
    measure_fail "the stage is routed, but no parasitics are given for $top"
  }
  set instances {}
  if {$block != ""} {
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $instances]} {
      measure_fail "$top holds no instance of $block"
    }
    if {$extracted && $block_spef == ""} {
      measure_fail "the stage is routed, but no parasitics are given for $block"
    }
  }

  set parasitics {}
  if {$spef != ""} {
    if {[catch {read_spef [measure_file $spef]} message]} {
      measure_fail "$spef does not read: $message"
    }
    lappend parasitics [file tail $spef]
  }
  if {$block_spef != ""} {
    measure_file $block_spef
    foreach instance $instances {
      if {[catch {read_spef -path [get_full_name $instance] $block_spef} message]} {
        measure_fail "$block_spef does not read at [get_full_name $instance]: $message"
      }
    }
    lappend parasitics "[file tail $block_spef] at [llength $instances] instances"
  }
  if {$spef != ""} {
    check_annotation
  } elseif {$block_spef != ""} {
    check_annotation $instances
  }
  if {![llength $parasitics]} {
    set parasitics none
  }
  puts "$::measure_name: $top, parasitics [join $parasitics {, }], read after [elapsed]"
}

# Every driver with a load must have its wires from the parasitics. A file of another layout, or one read without
# its instance path, leaves thousands without. Outputs that drive nothing have no wires and are left out. Where only
# the partitions' parasitics are read, only drivers inside them are judged, and nets that cross their boundary are
# partial by design.
proc check_annotation {{instances {}}} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    measure_fail "the parasitic annotation report gave no counts"
  }
  set prefixes [lmap instance $instances {string cat [get_full_name $instance] /}]
  set missing {}
  set section ""
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
      set section [expr {$part == "" ? "whole" : "partial"}]
      continue
    }
    if {$name == "" || $section != "whole"} {
      continue
    }
    if {[llength $prefixes]} {
      set inside 0
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
    }
    set pin [get_pins -quiet $name]
    if {$pin != ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] != ""} {
      set net [get_nets -quiet $name]
    } else {
      measure_fail "the parasitic annotation report names $name, which is no pin or port"
    }
    if {$net == ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  if {[llength $prefixes]} {
    puts "$::measure_name: parasitics of [llength $instances] partitions alone, [llength $missing] drivers inside them with loads have none"
    set partial 0
  } else {
    puts "$::measure_name: parasitics miss $count drivers, [llength $missing] of them with loads, and $partial in part"
  }
  if {[llength $missing] || $partial} {
    measure_fail "[llength $missing] drivers with loads have no parasitics[expr {$partial ? ", $partial only in part" : ""}] (first: [lrange $missing 0 4])"
  }
}

# real clocks propagated, virtual ones stay ideal
proc propagate_clocks {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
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
  if {[regexp {/(rclk|wclk)$} $name]} {
    return macros
  }
  return [measure_env MEASURE_TOP]
}

# {clock ps}: the rising clock edge's latency at a pin, midway between early and late, for clocks not inverted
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
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    dict set found $clock [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}
