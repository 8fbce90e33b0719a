# ---------------------------------------------------------------------------
# corners.tcl  Slow and fast corners, timing summary after the tree
# ---------------------------------------------------------------------------

# Each corner reads its own kit views. The macros have a typical view only,
# which serves every corner under the SDC's wider derate.
proc load_corners {database} {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set corner_libs $::env([string toupper $corner]_LIB_FILES)
    foreach lib [concat $corner_libs $::env(MACRO_LIBS) $::env(EXTRA_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  source $::platform/setRC.tcl
}

# The port budgets count from the mean register arrival once the tree is
# built, so the SDC is read with the flag set. The SDC picks its reference
# register, the one nearest the mean, with the parasitics present when it
# is read. Read before any existed, the choice ignored every wire of the
# tree: at the top the chosen register sat 198 ps after the mean at SS once
# the wires were counted (R14), so every stage before the ECO timed the
# north and south ports against the wrong edge. The wires are estimated
# first, unless the stage has read extracted parasitics already.
proc load_tree_constraints {{estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
}

proc hold_buffer_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      incr count
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $count [expr {$area / double($dbu * $dbu)}]]
}

proc cell_area {} {
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $cells [expr {$area / double($dbu * $dbu)}]]
}

# ------------------------------- Summary -----------------------------------

proc report_corners {stage} {
  lassign [cell_area] cells area
  lassign [hold_buffer_area] hold_count hold_area
  puts [format "%-24s %12s" stage $stage]
  foreach corner $::env(CORNERS) {
    puts [format "%-24s %12.1f" "${corner}_setup_wns_ps" [sta::worst_slack -max -corner $corner]]
    puts [format "%-24s %12.1f" "${corner}_setup_tns_ps" [sta::total_negative_slack -max -corner $corner]]
    puts [format "%-24s %12.1f" "${corner}_hold_wns_ps" [sta::worst_slack -min -corner $corner]]
    puts [format "%-24s %12.1f" "${corner}_hold_tns_ps" [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "%-24s %12d" cells $cells]
  puts [format "%-24s %12.1f" cell_area_um2 $area]
  puts [format "%-24s %12d" hold_buffers $hold_count]
  puts [format "%-24s %12.1f" hold_buffer_area_um2 $hold_area]
  puts [format "%-24s %12.2f" hold_buffer_pct [expr {100.0 * $hold_area / $area}]]
}

# ------------------------------- Clock arrivals ----------------------------

# Rising arrival at a clock pin for each corner, in ps, midway between the
# early and late edges, as the port budgets count it.
proc corner_arrivals {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock $::env(CLOCK_PORT)
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times $clock] {expr {$seconds * 1e12}}]
}

# Clock gates are no sinks of the tree, so their pins are left out.
proc clock_pins_of {pins} {
  set cells [get_cells -quiet -of_objects $pins -filter "ref_name !~ ICG*"]
  return [get_pins -quiet -of_objects $cells -filter "is_clock"]
}

proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_clock_arrivals {} {
  sta::worst_slack_cmd max
  set macro_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_cells [get_cells [$inst getName]]
    }
  }
  set register_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[lsearch -exact $macro_cells [get_cells -of_objects $pin]] < 0} {
      lappend register_pins $pin
    }
  }
  set arrivals {}
  foreach pin $register_pins {
    dict for {corner time} [corner_arrivals $pin] {
      dict lappend arrivals $corner $time
    }
  }

  puts "Register clock arrival (insertion delay), ps"
  puts [format "%-8s %8s %8s %8s %8s %8s" corner registers min mean max spread]
  set means {}
  dict for {corner times} $arrivals {
    lassign [spread $times] low mean high
    dict set means $corner $mean
    puts [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }

  puts ""
  puts "Macro clock arrival against the registers that drive its inputs, ps"
  puts [format "%-12s %-8s %8s %10s %8s %10s" macro corner macro drivers lead "vs mean"]
  foreach macro $macro_cells {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set driver_pins [clock_pins_of [get_pins -quiet $starts]]
    set driver_times {}
    foreach pin $driver_pins {
      dict for {corner time} [corner_arrivals $pin] {
        dict lappend driver_times $corner $time
      }
    }
    set macro_pin [get_pins -of_objects $macro -filter "is_clock"]
    dict for {corner time} [corner_arrivals $macro_pin] {
      set drivers [lindex [spread [dict get $driver_times $corner]] 1]
      puts [format "%-12s %-8s %8.1f %10.1f %8.1f %10.1f" [lindex [split $name /] 0] $corner $time $drivers \
        [expr {$drivers - $time}] [expr {[dict get $means $corner] - $time}]]
    }
  }

  puts ""
  puts "Registers on port paths against the mean arrival, ps"
  puts [format "%-8s %8s %10s %10s" corner registers "most early" "most late"]
  # The scan and test enables reach every flop and are left out.
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  set port_pins [clock_pins_of [concat \
    [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]]
  set offsets {}
  foreach pin $port_pins {
    if {[lsearch -exact $macro_cells [get_cells -of_objects $pin]] >= 0} {
      continue
    }
    dict for {corner time} [corner_arrivals $pin] {
      dict lappend offsets $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  dict for {corner values} $offsets {
    lassign [spread $values] low mean high
    puts [format "%-8s %8d %10.1f %10.1f" $corner [llength $values] $low $high]
  }
  puts ""
  report_clock_skew -setup
  report_clock_skew -hold
}
