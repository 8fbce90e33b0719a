# ---------------------------------------------------------------------------
# trim_top.tcl  Port register arrivals trimmed on the routed top by Vt swaps
# ---------------------------------------------------------------------------

# The tree stage sets the port registers within a window of the mean on
# placement parasitics, and routing moved some leaves by up to 27 ps more:
# in T18 the sequencer's leaf read 54.5 ps after the port registers' mean at
# SS against 50, with in_valid's setup to it at +12.7 ps, so a whole BUFx2
# less (about 24 ps) would break that setup. Each leaf with a port register
# later than the limit at either corner has the delay buffers ahead of it
# swapped, nearest first, from RVT to LVT (then to SLVT), a few ps each,
# until it is within the limit. A cell of another Vt has the same footprint
# and pins, so the routing stands as it is.

source flow/common.tcl
source flow/corners.tcl
load_corners $out_dir/6_eco.odb
set block [ord::get_db_block]

# ------------------------------- Parasitics --------------------------------

# The ECO stage extracted its saved database. Extraction in this session
# would drop the router's patches from the database saved below, and the
# GDS then lacked 11 of them (T19, sign-off's lvs gds/wires). A Vt swap
# changes no wire, so that SPEF stands for this stage too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/reports/6_eco_after.spef
}
load_tree_constraints 0

# ------------------------------- Port registers ----------------------------

# Registers that take a data input or drive an output, as the tree stage
# finds them: clock pins on the top's own registers that have a clk arrival.
proc port_register_pins {} {
  sta::worst_slack_cmd max
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]} {
      lappend data_inputs $port
    }
  }
  set pins {}
  foreach pin [concat [clock_pins_of [get_fanout -from $data_inputs -endpoints_only -flat]] \
                 [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && [dict size [corner_arrivals $pin]]} {
      dict set pins [$inst getName] $pin
    }
  }
  return [dict values $pins]
}

# Offsets from the port registers' mean at each corner, ps, by leaf buffer.
proc leaf_offsets {pins} {
  sta::worst_slack_cmd max
  set means {}
  foreach corner $::env(CORNERS) {
    set times {}
    foreach pin $pins {
      set pin_times [corner_arrivals $pin]
      if {[dict exists $pin_times $corner]} {
        lappend times [dict get $pin_times $corner]
      }
    }
    dict set means $corner [lindex [spread $times] 1]
  }
  set offsets {}
  foreach pin $pins {
    set pin_times [corner_arrivals $pin]
    set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    foreach corner $::env(CORNERS) {
      if {![dict exists $pin_times $corner]} {
        continue
      }
      set offset [expr {[dict get $pin_times $corner] - [dict get $means $corner]}]
      set key [$leaf getName]
      if {![dict exists $offsets $key] || $offset > [lindex [dict get $offsets $key] 1]} {
        dict set offsets $key [list $leaf $offset $corner]
      }
    }
  }
  return [list $means $offsets]
}

# The delay buffers ahead of a leaf, nearest first: single-load buffers of
# the tree stage's delay chains.
proc delay_chain {leaf} {
  set chain {}
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver [$driver getInst]
    if {![regexp {^(leaf_delay|strip_skew|port_window)_} [$driver getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

# The worst setup slack at a data pin of the registers behind a leaf, ps.
proc leaf_setup {leaf} {
  set worst 1e9
  foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach name {D SI} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {[llength $pin]} {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
  }
  return $worst
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%-10s %-5s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# ------------------------------- Trim --------------------------------------

# A swap makes a leaf earlier at both corners, and more so at SS, where
# its registers take their setup. In T23 a leaf 50.3 ps after the mean at
# FF alone took three swaps to reach 45, and lane_data[127] behind it went
# from at least +8.5 ps of setup after the ECO to -12.4 ps. A leaf whose
# registers have less setup slack than the guard is trimmed only to within
# the hard limit, a little inside sign-off's window of 50 ps.
set steps $::env(TRIM_VT_STEPS)
set limit $::env(TRIM_LATE_PS)
set hard_limit $::env(TRIM_HARD_LATE_PS)
set guard $::env(TRIM_SETUP_GUARD_PS)
report_slack before
set pins [port_register_pins]
puts "port registers: [llength $pins]"
if {![llength $pins]} {
  error "trim: no port register with a clk arrival"
}
set swaps {}
for {set round 0} {$round < $::env(TRIM_ROUNDS)} {incr round} {
  lassign [leaf_offsets $pins] means offsets
  set late {}
  dict for {name entry} $offsets {
    if {[lindex $entry 1] > $limit} {
      lappend late $entry
    }
  }
  puts [format "trim round %d: mean %s ps, %d leaves over %.1f ps" $round \
    [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $means $corner]}] ", "] [llength $late] $limit]
  if {![llength $late]} {
    break
  }
  set swapped 0
  set guarded 0
  foreach entry $late {
    lassign $entry leaf offset corner
    if {$offset <= $hard_limit} {
      set setup [leaf_setup $leaf]
      if {$setup < $guard} {
        puts [format "  %s kept at %.1f ps at %s: setup %.1f ps behind it" [$leaf getName] $offset $corner $setup]
        incr guarded
        continue
      }
    }
    # The nearest buffer that has a faster Vt to go to
    foreach inst [delay_chain $leaf] {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $steps $master]
      if {$index < 0 || $index == [llength $steps] - 1} {
        continue
      }
      set faster [lindex $steps [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      lappend swaps [list [$inst getName] $master $faster [$leaf getName] $offset $corner]
      puts [format "  %s: %s to %s ahead of %s (%.1f ps at %s)" [$inst getName] $master $faster \
        [$leaf getName] $offset $corner]
      incr swapped
      break
    }
  }
  if {!$swapped} {
    puts "trim round $round: no swap left ($guarded leaves kept for setup)"
    break
  }
}
lassign [leaf_offsets $pins] means offsets
set worst 0.0
dict for {name entry} $offsets {
  set worst [expr {max($worst, [lindex $entry 1])}]
}
puts [format "trim: %d swaps, latest port register %.1f ps after the mean" [llength $swaps] $worst]
report_slack after

# A leaf still later than the hard limit fails the stage here, since
# sign-off would find it over its window.
if {$worst > $hard_limit} {
  error [format "trim: latest port register %.1f ps after the mean, over %.1f ps" $worst $hard_limit]
}

# ------------------------------- Save --------------------------------------

save_stage 6_trim
set channel [open $out_dir/6_trim.rpt w]
puts $channel [format "%-24s %12s" stage 6_trim]
puts $channel [format "%-24s %12d" swaps [llength $swaps]]
puts $channel [format "%-24s %12.1f" latest_port_register_ps $worst]
foreach swap $swaps {
  puts $channel [format "swap %s %s %s ahead of %s (%.1f ps at %s)" {*}$swap]
}
close $channel
