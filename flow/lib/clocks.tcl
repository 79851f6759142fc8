# The platform prices clock wires at 51 ohm/um, a mean of all layers; the tree runs on M5, at 19.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# each clock's insertion at the registers, the mean and the spread of their arrivals, at each corner
proc clock_summary {} {
  set lines {}
  foreach mode [dict keys [stage_modes]] {
    set_mode $mode
    set lines [concat $lines [mode_clock_summary]]
  }
  if {![dict size [stage_modes]]} {
    set lines [mode_clock_summary]
  }
  return $lines
}

proc mode_clock_summary {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s %s: %d registers, insertion %.1f ps mean, %.1f to %.1f, spread %.1f ps" \
        $name $corner [llength $times] $mean $low $high [expr {$high - $low}]]
    }
  }
  return $lines
}

# A clock that the tree builder does not see in functional mode reaches its first cell over a plain wire: scan_clk
# crosses the die to the line clock mux. Buffers every `spacing` microns, behind the port's own buffer, keep its
# latency near the functional clock's.
proc drive_clock_input {port cell spacing} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set loads [net_loads [$bterm getNet]]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[$first getMaster] getName]]} {
    error "$port has no buffer of its own"
  }
  replace_cell [$first getName] $cell
  set loads [net_loads [[$first findITerm Y] getNet]]
  if {[llength $loads] != 1} {
    error "$port reaches [llength $loads] pins behind its buffer, not one"
  }
  set load [lindex $loads 0]
  lassign [$first getLocation] start_x start_y
  lassign [[$load getInst] getLocation] end_x end_y
  set distance [expr {double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $micron}]
  set count [expr {int($distance / $spacing)}]
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set buffers {}
  for {set index $count} {$index > 0} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {($start_x + $share * ($end_x - $start_x)) / $micron}]
    set y [expr {($start_y + $share * ($end_y - $start_y)) / $micron}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name ${port}_drive -net_name ${port}_drive]
    set pin "[get_full_name $buffer]/A"
    lappend buffers [get_full_name $buffer]
  }
  set_dont_touch [concat [$first getName] $buffers]
  puts [format "%s: %.0f um to %s, %d buffers" $port $distance [[$load getInst] getName] $count]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
