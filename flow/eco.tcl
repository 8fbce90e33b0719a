# ---------------------------------------------------------------------------
# eco.tcl  Slew and port-register ECO on the routed partition
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
load_corners $out_dir/5_2_route.odb
file mkdir $out_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First cell above a leaf net that is no buffer: the clock gate or the port.
proc clock_gate_of {net} {
  while {1} {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return [$net getName]
    }
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc slow_arrival {pin} {
  return [dict get [corner_arrivals $pin] slow]
}

source flow/sizes.tcl

# ------------------------------- Extracted parasitics ----------------------

# The SDC's port budgets count from the register nearest the mean clock
# arrival, chosen when the SDC is read, with the parasitics present then.
# Read with none, the choice ignored every wire of the tree, so the
# constraints are read after the routed block is extracted.
define_process_corner -ext_model_index 0 X
extract_corners $out_dir/reports/6_eco_before.spef
load_tree_constraints 0

utl::redirectFileBegin $out_dir/reports/6_eco_before.rpt
report_corners 5_2_route
puts ""
report_clock_arrivals
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

set changed_insts {}
set changed_nets  {}

# The global router follows every netlist edit from here on, so that each
# net that an edit makes gets guides. Started only after the hold mend in
# R15, it gave no guides to the mend's new nets, and the full reroute left
# 77 of them open with no violation reported.
global_route -start_incremental

# ------------------------------- Slew drivers ------------------------------

# Each driver of a net whose slew at the slow corner is within the margin of
# the limit takes the smallest stronger size of its own cell that leaves the
# margin. The wire is kept, so the extracted load is still valid for the
# choice. Only nets over the limit were taken until R15, and the full
# reroute took one from 319 to 320.2 ps against 320. The limit is held
# tighter by the margin for the report alone.
set slew_limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
set_max_transition $slew_limit [current_design]
utl::redirectFileBegin $out_dir/reports/6_eco_slew.rpt
report_check_types -max_slew -violators -scenes slow
utl::redirectFileEnd
# The nets are taken from the timing graph rather than from the report's
# text, and the log gives the report's count of pins beside the count of
# load pins on the taken nets. In the clean run R16 the register pin
# u_compactor/window_q[414]$_DFF_P_/D ended at 333 ps against 320 without
# a repair; its log was lost with the machine. A driver of size xp33, xp5
# or xp67 had no stronger size under the old whole-number parse (fixed in
# stronger_sizes below); a name with brackets and a dollar sign read back
# from the report was found by get_pins in a probe, so that was not it.
set slew_nets {}
foreach net [get_nets -hierarchical *] {
  if {[worst_load_slew $net] >= $slew_limit} {
    lappend slew_nets $net
  }
}
set reported 0
foreach line [split [read [open $out_dir/reports/6_eco_slew.rpt]] "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr reported
  }
}
set load_pins 0
foreach net $slew_nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] >= $slew_limit} {
      incr load_pins
    }
  }
}
puts "slew report: $reported pins over the target; load pins over it on the taken nets: $load_pins"
puts "slew nets: [llength $slew_nets], target below $slew_limit ps"

foreach net $slew_nets {
  set name [get_full_name $net]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "slew net $name: driven by a port, no cell to size"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set sizes [stronger_sizes $master]
  if {![llength $sizes]} {
    puts "slew net $name: driver $master has no stronger size"
    continue
  }
  set before [worst_load_slew $net]
  foreach candidate $sizes {
    replace_cell $inst [lindex $candidate 1]
    if {[worst_load_slew $net] < $slew_limit} {
      break
    }
  }
  puts [format "slew net %-36s %-28s -> %-28s %6.1f -> %6.1f ps" $name $master \
    [get_property $inst ref_name] $before [worst_load_slew $net]]
  lappend changed_insts [[sta::sta_to_db_inst $inst] getName]
}

# ------------------------------- Late port registers -----------------------

# A port register clocked later than the bar moves to the nearest leaf net of
# the tree whose registers sit closer to the mean. Its old and new leaf are
# routed again.
set clock $::env(CLOCK_PORT)
set mean [mean_clock_arrival $clock slow]
set reach [expr {$::env(ECO_LEAF_REACH_UM) * $dbu}]
puts [format "register mean arrival %.1f ps at slow" $mean]

set port_registers [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only -flat]]
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set leaves {}
foreach net [$block getNets] {
  set sinks {}
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    } elseif {[dict exists $register_pins $iterm]} {
      lappend sinks $iterm
    }
  }
  if {$source ne "" && [llength $sinks]} {
    lappend leaves [list $net $source $sinks [clock_gate_of $net]]
  }
}
puts "leaf nets: [llength $leaves]"

set late_leaves {}
foreach pin $port_registers {
  set offset [expr {[slow_arrival $pin] - $mean}]
  if {$offset <= $::env(ECO_PORT_SKEW_PS)} {
    continue
  }
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set gate [clock_gate_of $old_net]
  lassign [pin_centre $iterm] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net source sinks leaf_gate
    if {$net eq $old_net || $leaf_gate ne $gate} {
      continue
    }
    lassign [pin_centre $source] source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set sink_pin [dict get $register_pins [lindex $sinks 0]]
    set leaf_offset [expr {[slow_arrival $sink_pin] - $mean}]
    if {abs($leaf_offset) > $::env(ECO_PORT_SKEW_PS) - $::env(ECO_LEAF_MARGIN_PS)} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $leaf_offset]
    }
  }
  if {$best eq ""} {
    lappend late_leaves [list $old_net $pin $pin_name $offset]
    continue
  }
  lassign $best new_net distance leaf_offset
  $iterm disconnect
  $iterm connect $new_net
  puts [format "port register %-40s %+6.1f ps: %s -> %s (%+.1f ps, driver %.1f um away)" $pin_name $offset \
    [$old_net getName] [$new_net getName] $leaf_offset [expr {double($distance) / $dbu}]]
  lappend changed_nets [$old_net getName] [$new_net getName]
}

# A late register with no such leaf near it keeps its leaf, and the buffer
# of that leaf takes the smallest stronger size that brings it inside the bar.
set late_nets {}
foreach late $late_leaves {
  lassign $late net pin pin_name offset
  dict lappend late_nets $net $pin
}
dict for {net pins} $late_nets {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  regexp {^(.*)x([0-9]+)f?_ASAP7_75t_(.*)$} $master all base size flavor
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_${flavor}] {
    set cell_name [get_name $cell]
    if {[regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${flavor}\$" $cell_name all other] && $other > $size} {
      lappend sizes [list $other $cell_name]
    }
  }
  set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
  set before [tcl::mathfunc::max {*}[lmap pin $pins {expr {[slow_arrival $pin] - $mean}}]]
  set latency [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  foreach candidate [lsort -integer -index 0 $sizes] {
    replace_cell $inst [lindex $candidate 1]
    set gain [expr {$latency - [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]}]
    set after [expr {$before - $gain}]
    puts [format "leaf buffer %-20s %+6.1f ps" [lindex $candidate 1] $after]
    if {$after < $::env(ECO_PORT_SKEW_PS)} {
      break
    }
  }
  puts [format "leaf buffer %-32s %-20s -> %-20s %d late port registers %+6.1f -> %+6.1f ps" [$driver getName] \
    $master [[$driver getMaster] getName] [llength $pins] $before $after]
  lappend changed_insts [$driver getName]
}

# ------------------------------- Hold mend ---------------------------------

# Each endpoint under the margin at FF gets a delay cell beside its pin, or
# beside its port for an output, before the one full reroute below, which
# moves hold at FF by a few ps (R12: -4.0 ps on one scan hop); the margin
# covers that. The margin is in the library's unit, ps: until R14 it was
# given in seconds, which made it zero, and the clean rebuild missed output
# hold by 1.3 ps. R14's mend after the reroute, routed incrementally, left
# one new net open at its load's pin with no violation reported.
set mend_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS)]
set mend_pins {}
foreach path $mend_paths {
  lappend mend_pins [get_full_name [get_property $path endpoint]]
}
set mend_pins [lsort -unique $mend_pins]
puts "hold endpoints under [set ::env(ECO_HOLD_MARGIN_PS)] ps at FF: [llength $mend_pins]"
set index 0
set guarded 0
foreach name $mend_pins {
  set port [get_ports -quiet $name]
  # A delay cell costs about 20 ps of setup at SS, so an endpoint with less
  # setup slack than the guard is left for the report.
  set target [expr {[llength $port] ? $port : [get_pins $name]}]
  set setup_path [find_timing_paths -path_delay max -scenes slow -to $target]
  if {[llength $setup_path] && [get_property [lindex $setup_path 0] slack] < $::env(ECO_SETUP_GUARD_PS)} {
    incr guarded
    continue
  }
  if {[llength $port]} {
    # An output port is mended at the input of its driver, the buffer or
    # inverter beside it.
    set driver [[[$block findBTerm $name] getNet] getFirstOutput]
    set inputs {}
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1} {
      puts "hold mend: $name left, its driver has no single input"
      continue
    }
    set input [lindex $inputs 0]
    set name "[[$input getInst] getName]/[[$input getMTerm] getName]"
    lassign [pin_centre $input] x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(ECO_HOLD_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$index -net_name hold_eco_${index}_net
  } else {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    if {$pin eq "NULL"} {
      error "hold mend: no pin $name"
    }
    lassign [pin_centre $pin] x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(ECO_HOLD_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$index -net_name hold_eco_${index}_net
  }
  incr index
}
foreach inst [$block getInsts] {
  if {[string match *hold_eco_* [$inst getName]]} {
    lappend changed_insts [$inst getName]
  }
}
puts "hold delay cells added: $index, endpoints left under the setup guard: $guarded"

# ------------------------------- Legalize ----------------------------------

# Only the resized cells may move, so every other cell is locked around the
# legalizer and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------- Reroute -----------------------------------

foreach name $changed_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$net getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
puts "nets with new guides: [llength $changed_nets]"
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Kept wires beside new guides made the router lay every net again over its
# old wire (about 600,000 markers in the first pass). Every signal wire is
# taken out instead and the whole block is routed again on its guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "signal wires cleared: $cleared"
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc           $out_dir/reports/6_eco_drc.rpt \
  -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file $out_dir/reports/6_eco_antenna.rpt

save_stage 6_eco

# ------------------------------- Reports -----------------------------------

extract_corners $out_dir/reports/6_eco_after.spef
utl::redirectFileBegin $out_dir/6_eco.rpt
report_corners 6_eco
puts ""
report_clock_arrivals
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts ""
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
utl::redirectFileEnd
puts [exec head -20 $out_dir/6_eco.rpt]
