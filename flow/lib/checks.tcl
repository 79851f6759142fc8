# every object query of the constraints, pattern by pattern, must find something
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns [concat $patterns $word]
    }
  }
  if {"-quiet" ni $options} {
    foreach pattern $patterns {
      if {![llength [::sta::$command -quiet {*}$options $pattern]]} {
        error "constraints: [concat $command $options [list $pattern]] matches nothing"
      }
    }
    if {![llength $patterns] && ![llength [::sta::$command -quiet {*}$options]]} {
      error "constraints: [concat $command $options] matches nothing"
    }
  }
  return [::sta::$command {*}$arguments]
}

proc read_constraints {file {mode ""}} {
  global constraint_queries
  foreach command $constraint_queries {
    proc ::$command {args} "strict_query $command \$args"
  }
  rename ::set_input_delay ::flow_set_input_delay
  proc ::set_input_delay {args} {early_input_delay $args}
  set mode_option [expr {$mode == "" ? {} : [list -mode $mode]}]
  set failed [catch {read_sdc {*}$mode_option $file} message options]
  foreach command $constraint_queries {
    rename ::$command {}
    namespace eval :: [list namespace import -force ::sta::$command]
  }
  rename ::set_input_delay {}
  rename ::flow_set_input_delay ::set_input_delay
  return -options $options $message
}

# The router's timer counts a reference pin's late clock arrival on the early side of an input delay too, where
# sign-off counts its early arrival, 20 ps sooner at the fast corner behind the partition's tree. An early delay moves by the
# pin's largest gap between the two, so that hold from the inputs is repaired as sign-off times it.
proc early_input_delay {arguments} {
  set reference [lsearch -exact $arguments -reference_pin]
  if {"-min" ni $arguments || $reference < 0} {
    return [::flow_set_input_delay {*}$arguments]
  }
  set pin [lindex $arguments $reference+1]
  set words {}
  set value ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      lappend words $word [lindex $arguments [incr index]]
    } elseif {$value == "" && [string is double -strict $word]} {
      set value $word
      lappend words @value
    } else {
      lappend words $word
    }
  }
  set gap [clock_arrival_gap $pin]
  set words [lreplace $words [lsearch -exact $words @value] [lsearch -exact $words @value] [expr {$value - $gap}]]
  return [::flow_set_input_delay {*}$words]
}

# the largest difference of late and early clock arrival at a pin, over the scenes of the mode
proc clock_arrival_gap {pin} {
  set gap 0.0
  foreach scene [sta::scenes] {
    set text [report_text [list report_arrival -scene [$scene name] -digits 6 $pin]]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set gap [expr {max($gap, $late - $early)}]
    }
  }
  return $gap
}

# check_setup clean, but for endpoints that a set_max_delay alone times
proc check_constrained {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set faults {}
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name == "" || $heading == ""} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $heading]} {
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
      }
      if {[llength $pins] == 1 && [get_property $pins slack_max] < 1e20} {
        continue
      }
    }
    lappend faults "$heading $name"
  }
  set file [open $report w]
  puts $file $text
  foreach fault $faults {
    puts $file "fault: $fault"
  }
  close $file
  if {[llength $faults]} {
    error "constraints: check_setup finds [llength $faults] faults, such as [lindex $faults 0]; see $report"
  }
  puts "constraints: every endpoint timed, every register clocked, no loop"
}

# every supply pin of every instance on a supply net of its kind
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin on its net, and each supply net joined"
}

# macros and blocks lie in the die on the manufacturing grid, placed firm, in a legal orientation, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not placed firm"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name stands [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name reaches outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at $x $y is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults, such as [lindex $faults 0]"
  }
  puts "macros: [llength $macros] macros and blocks placed legally"
}
