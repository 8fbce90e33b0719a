# ---------------------------------------------------------------------------
# eco_top.tcl  Hold and removal ECO of the routed top
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

# Each corner reads its own partition model from its library list, and a
# library in EXTRA_LIBS would be read into both corners.
if {[string trim $::env(EXTRA_LIBS)] ne ""} {
  error "EXTRA_LIBS must be empty for this stage, it holds $::env(EXTRA_LIBS)"
}

load_corners $out_dir/5_2_route.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set work  $out_dir/reports/6_eco
file delete -force $work
file mkdir $work

set modes   {func shift capture}
set corners {fast slow}
set margin  $::env(ECO_HOLD_MARGIN_PS)

# ------------------------------- Sessions ----------------------------------

# Every mode runs in sessions of its own, one corner each: OpenSTA can't
# unload a mode's SDC, and the port budgets' reference pins (at_mean_arrival)
# are found per session from the clocks that the SDC defines.
proc start_session {mode corner task database spef replay} {
  set ::env(ECO_MODE)     $mode
  set ::env(ECO_CORNER)   $corner
  set ::env(ECO_TASK)     $task
  set ::env(ECO_WORK)     $::work
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_SPEF)     $spef
  set ::env(ECO_REPLAY)   $replay
  set log $::work/${mode}_${corner}_$task.log
  return [list [open "|openroad -no_init -no_splash -exit -threads 1 -log $log flow/eco_top_mode.tcl 2>@1" r] $log]
}

proc finish_session {session} {
  lassign $session channel log
  read $channel
  if {[catch {close $channel} message]} {
    error "session failed, see $log: $message"
  }
}

# Sessions that depend on nothing run side by side, as many as the threads.
proc run_sessions {jobs} {
  set running {}
  foreach job $jobs {
    if {[llength $running] >= $::env(THREADS)} {
      finish_session [lindex $running 0]
      set running [lrange $running 1 end]
    }
    lappend running [start_session {*}$job]
  }
  foreach session $running {
    finish_session $session
  }
}

proc read_result {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "$file: incomplete, no end line"
  }
  set result {}
  foreach line [lrange $lines 0 end-1] {
    set key [lindex $line 0]
    switch -- $key {
      worst_hold - worst_setup - under_margin - under_zero {
        if {[llength $line] != 2} {
          error "$file: cannot parse '$line'"
        }
        dict set result $key [lindex $line 1]
      }
      endpoint - setup {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          error "$file: cannot parse '$line'"
        }
        dict lappend result $key [lrange $line 1 2]
      }
      mended {
        if {[llength $line] != 5} {
          error "$file: cannot parse '$line'"
        }
        dict lappend result mended [lrange $line 1 end]
      }
      left {
        if {[llength $line] != 4} {
          error "$file: cannot parse '$line'"
        }
        dict lappend result left [lrange $line 1 end]
      }
      mend {
        if {[llength $line] < 3} {
          error "$file: cannot parse '$line'"
        }
        dict lappend result mend [lrange $line 1 end]
      }
      default {
        error "$file: cannot parse '$line'"
      }
    }
  }
  return $result
}

proc extract_spef {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# Beside the pin, or for a partition's pin just outside the partition's
# nearest edge. A cell put on the pin itself was legalized 64 and 88 um away
# on R12's copy, and its new wire broke setup.
proc cell_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set gap [expr {1.5 * $dbu}]
    set edges [list \
      [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
      [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]] \
      [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
      [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ------------------------------- Incremental route -------------------------

# The global router follows every netlist edit of the first round from
# here on, the port buffers and the hold cells taken off setup paths too,
# so that each net an edit makes or merges gets guides. In the partition's
# ECO of R15, new nets made before the router was started got none, and
# the full reroute left 77 of them open with no violation reported; R14's
# two open port nets here had been made the same way.
global_route -start_incremental

# ------------------------------- Port nets ---------------------------------

# The tree stage's output buffers leave each port on a new net, while the
# net that kept the port's name now feeds the buffer. In the written
# netlist a net named like its port is that port, so sign-off's structure
# check read 36 loops and 44 fighting drivers (R13). Each port's net takes
# the port's name, and the other net a name of its own.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename "port_source_[$bterm getId]"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "port nets renamed: $renamed"

# ------------------------------- Input port buffers ------------------------

# In R12 the hold repair's delay cells stood at in_valid, rst_n and the
# scan_in ports, and they served as those ports' buffers. Once they are
# taken off or mended at the far end, the ports meet logic (R13). Each input
# whose net reaches anything but a buffer or an inverter gets a buffer
# beside its pin. Clock nets and the held scan_en tree keep theirs.
set input_master [[ord::get_db] findMaster $::env(ECO_INPUT_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$input_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$input_master getHeight])}]
  set name "port_input_[$bterm getId]"
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_INPUT_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
puts "input port buffers: [llength $port_buffers]"
if {[llength $port_buffers]} {
  write_db $out_dir/reports/6_eco_ports.odb
}

# ------------------------------- Extracted parasitics ----------------------

define_process_corner -ext_model_index 0 X
set before_spef $out_dir/reports/6_eco_before.spef
extract_spef $before_spef

# ------------------------------- Rounds ------------------------------------

# The first round mends the routed database and routes the whole block
# again, which moved hold at FF by up to 10 ps on R12's copy. A second
# round mends what that left under zero and routes only its own nets.
set rounds  $::env(ECO_ROUNDS)
set added_all {}
set router_violations 0
set antenna_violations 0
for {set round 1} {$round <= $rounds} {incr round} {
  set work $out_dir/reports/6_eco/round$round
  file mkdir $work
  if {$round > 1} {
    global_route -start_incremental
  }
  if {$round == 1} {
    set database $out_dir/5_2_route.odb
    if {[llength $port_buffers]} {
      set database $out_dir/reports/6_eco_ports.odb
    }
    set spef     $before_spef
  } else {
    set database $out_dir/6_eco.odb
    set spef     $after_spef
  }

  # Hold cells on setup paths, first round only
  if {$round == 1} {
    set jobs {}
    foreach mode $modes {
      lappend jobs [list $mode slow unhold $database $spef {}]
    }
    run_sessions $jobs
    set unhold {}
    foreach mode $modes {
      set channel [open $work/${mode}_slow_unhold.txt]
      set lines [split [string trimright [read $channel] "\n"] "\n"]
      close $channel
      if {[lindex $lines end] ne "end"} {
        error "$work/${mode}_slow_unhold.txt: incomplete, no end line"
      }
      foreach line [lrange $lines 0 end-1] {
        if {[llength $line] != 2 || [lindex $line 0] ne "unhold"} {
          error "$work/${mode}_slow_unhold.txt: cannot parse '$line'"
        }
        if {[lindex $line 1] ni $unhold} {
          lappend unhold [lindex $line 1]
        }
      }
    }
    foreach name $unhold {
      if {[$block findInst $name] eq "NULL"} {
        error "no hold cell $name in the database"
      }
    }
    # Each cell comes out by hand: its loads join the net that drives it,
    # or, where the load side holds a port, the driver side joins that net.
    # The merged net's routed wire goes too, and the round's full reroute
    # lays it again on the incremental router's guides. remove_buffers
    # stopped the stage with GRT-0703 (no segment at the pin position) on
    # the first build that had hold cells to take off (T22): the router
    # rebuilt the merged net from a wire that did not reach its new pins.
    if {[llength $unhold]} {
      foreach name $unhold {
        set inst [$block findInst $name]
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL"} {
          error "hold cell $name has an open pin"
        }
        if {![llength [$out_net getBTerms]]} {
          set keep $in_net
          set gone $out_net
        } elseif {![llength [$in_net getBTerms]]} {
          set keep $out_net
          set gone $in_net
        } else {
          error "hold cell $name joins two ports"
        }
        foreach net [list $keep $gone] {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        foreach iterm [$gone getITerms] {
          $iterm disconnect
          $iterm connect $keep
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $gone
      }
      foreach name $unhold {
        if {[$block findInst $name] ne "NULL"} {
          error "hold cell $name was not removed"
        }
      }
      set database $work/unhold.odb
      write_db $database
    }
    puts "round 1: hold cells taken off setup paths: [llength $unhold]"
    set unhold_count [llength $unhold]
  }

  # Setup and slew, from the second round on. The first round's full reroute moved func
  # setup at SS from -5.1 to -29.0 ps on the sequencer's registers behind
  # in_valid (R13). The repair sizes and buffers in the func view, with
  # buffer removal and pin swaps left out so that every net it changes
  # belongs to a cell it changed, and those cells are legalized and routed
  # with the round's delay cells. ECO_SETUP_PASSES = 0 leaves the repair
  # out and keeps the slew step.
  set setup_changed {}
  if {$round >= 2} {
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $after_spef
    }
    set ::clock_tree_built 1
    read_sdc sdc/swa_top_func.sdc
    set_propagated_clock [all_clocks]
    set_dont_use $::env(SYNTH_DONT_USE)
    set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

    # Slew. The full reroute laid two wire buffers' 200 um runs along the
    # core's west and east edges, 0.60 ns at their loads (R13). Each driver
    # of a net over the limit at SS takes the smallest stronger size of its
    # own cell that brings the net under it.
    # The step works to a target under the specification's limit, so that
    # the round's reroute and a rebuild's small differences keep it under.
    set slew_target [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
    set_max_transition $slew_target [current_design]
    utl::redirectFileBegin $work/slew.rpt
    report_check_types -max_slew -violators -scenes slow
    utl::redirectFileEnd
    set slew_pins {}
    set channel [open $work/slew.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[string match *VIOLATED* $line]} {
        lappend slew_pins [lindex $line 0]
      }
    }
    close $channel
    set slew_drivers {}
    foreach name $slew_pins {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] ni $slew_drivers} {
          lappend slew_drivers [get_full_name $cell]
        }
      }
    }
    foreach name $slew_drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      # A port's buffer stays as it is: its input is the port's load, which
      # the SDC's driving cell sees. Upsized to BUFx24, three of them took
      # func setup at SS from -8.3 to -332.2 ps in R14.
      # The scan inputs are the exception: their only timing is the 5 ns
      # bound of set_max_delay -from scan_in*, so a larger pin on the port
      # costs nothing that is timed at speed. In T27 the BUFx4f behind
      # scan_in[2] drove the east channel into u_part7/scan_in[2] with
      # 327 ps at the pin.
      set port_fed 0
      foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            if {![string match scan_in* [$bterm getName]]} {
              set port_fed 1
            }
          }
        }
      }
      if {$port_fed} {
        puts "round $round: slew driver $name, $master, is a port's buffer and stays"
        continue
      }
      # A hold cell has one weak drive in every delay (xp67). u_part7's
      # east edge faces a 2 um gap without rows, so a cell meant for one of
      # its pins is legalized north of the partition: an HB1xp67 drove 63 um
      # into u_part7/scan_in[5] with 368 ps at the pin (R20), and 400 ps in
      # T28. The hold cell keeps its delay, and a buffer of ECO_DRIVE_CELL
      # beside it drives its loads.
      if {[regexp {^HB[0-9]xp67_ASAP7_75t_} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set origin [[sta::sta_to_db_inst $cell] getLocation]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -load_pins $loads -buffer_cell $::env(ECO_DRIVE_CELL) \
          -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]] \
          -buffer_name hold_eco_drive -net_name hold_eco_drive_net
        puts "round $round: slew driver $name $master keeps its delay, $::env(ECO_DRIVE_CELL) added behind it"
        continue
      }
      if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(.*)$} $master all base size flavor]} {
        puts "round $round: slew driver $name, $master, has no stronger size"
        continue
      }
      set sizes {}
      foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_${flavor}] {
        if {[regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${flavor}\$" [get_name $lib_cell] all other] && $other > $size} {
          lappend sizes [list $other [get_name $lib_cell]]
        }
      }
      foreach candidate [lsort -integer -index 0 $sizes] {
        replace_cell $cell [lindex $candidate 1]
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] {
          set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        }
        if {$worst < $slew_target} {
          break
        }
      }
      puts "round $round: slew driver $name $master -> [get_property $cell ref_name]"
    }
    if {$::env(ECO_SETUP_PASSES) > 0 && [catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
          -skip_last_gasp -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -max_passes $::env(ECO_SETUP_PASSES)} message]} {
      puts "round $round: setup repair stopped: $message"
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend setup_changed $name
      }
    }
    puts "round $round: cells changed by the slew and setup repairs: [llength $setup_changed]"
    if {[llength $setup_changed]} {
      set database $work/setup.odb
      write_db $database
    }
  }

  # Survey
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $mode $corner survey $database $spef {}]
    }
  }
  run_sessions $jobs
  set under 0
  foreach mode $modes {
    foreach corner $corners {
      set result [read_result $work/${mode}_${corner}_survey.txt]
      dict set survey $round $mode $corner $result
      incr under [dict get $result under_zero]
    }
  }
  if {$round == 1} {
    set before [dict get $survey 1]
  } elseif {$under == 0 && ![llength $setup_changed]} {
    puts "round $round: no endpoint under zero, no mend"
    break
  }

  # Mend. Modes take turns, and each session first rebuilds the cells that
  # the modes before it kept. The fast session proposes, the slow one checks
  # its chains against the setup guard and adds its own.
  set replay {}
  foreach mode $modes {
    foreach corner $corners {
      run_sessions [list [list $mode $corner mend $database $spef $replay]]
      dict set mend $mode $corner [read_result $work/${mode}_${corner}_mend.txt]
    }
    lappend replay $work/${mode}_slow_mend.txt
  }

  # Insert
  set_dont_use $::env(SYNTH_DONT_USE)
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set added {}
  foreach mode $modes {
    set count 0
    if {[dict exists $mend $mode slow mend]} {
      foreach chain [dict get $mend $mode slow mend] {
        set name [lindex $chain 0]
        # An output port is mended ahead of its driver, as in
        # eco_top_mode.tcl.
        if {![llength [get_pins -quiet $name]]} {
          set net [[[$block findBTerm $name] getNet] getName]
          set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
          set name [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
        }
        foreach master [lrange $chain 1 end] {
          set iterm [sta::sta_to_db_pin [get_pins $name]]
          insert_buffer -load_pins [get_pins $name] -buffer_cell $master -location [cell_place $iterm] \
            -buffer_name hold_eco_$mode -net_name hold_eco_${mode}_net
          set driver [[[$iterm getNet] getFirstOutput] getInst]
          if {[[$driver getMaster] getName] ne $master} {
            error "no $master drives $name after insert_buffer"
          }
          lappend added [$driver getName]
          incr count
        }
      }
    }
    dict set cells $round $mode $count
  }
  lappend added_all {*}$added
  puts "round $round: delay cells added: [llength $added]"
  lappend added {*}$setup_changed
  if {$round == 1} {
    lappend added {*}$port_buffers
  }

  # Legalize. Only the new cells may move, so every other cell is locked
  # around the legalizer and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drive buffers. A hold cell's output (xp67) is weak, so it never drives
  # a partition pin or a run longer than ECO_HOLD_REACH_UM: a buffer of
  # ECO_DRIVE_CELL beside it takes its loads. In a rebuild of release 1.0,
  # shift hold cells meant for u_part7's east edge were legalized north of
  # the partition and drove scan_in[5] and scan_in[1] at 371 and 341 ps at
  # SS, over the limit of 320.
  set reach [expr {$::env(ECO_HOLD_REACH_UM) * $dbu}]
  set drives {}
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^HB[0-9]xp67_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set box [$output getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getBBox]
      set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $x) + abs(([$load yMin] + [$load yMax]) / 2 - $y)}]
      if {[[[$iterm getInst] getMaster] isBlock] || $distance > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set cell [get_cells $name]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
      -filter "direction == input"]
    set origin [$inst getLocation]
    insert_buffer -load_pins $loads -buffer_cell $::env(ECO_DRIVE_CELL) \
      -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]] \
      -buffer_name hold_eco_drive -net_name hold_eco_drive_net
    set driver ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::env(ECO_DRIVE_CELL)} {
      error "no $::env(ECO_DRIVE_CELL) behind hold cell $name after insert_buffer"
    }
    lappend drives [$driver getName]
  }
  puts "round $round: drive buffers behind hold cells: [llength $drives]"
  dict set drive_cells $round [llength $drives]
  if {[llength $drives]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $drives && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    lappend added {*}$drives
  }

  # Reroute
  set touched {}
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  puts "round $round: nets with new guides: [llength $touched]"
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # In the first round, with the other wires kept, the router laid every net
  # again over its old wire (176,204 markers at 20% of the first pass on
  # R12). Every signal wire is taken out instead and the block is routed
  # again on its guides.
  if {$round == 1} {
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
  }

  set drc_report $out_dir/reports/6_eco_drc_$round.rpt
  detailed_route \
    -output_drc      $drc_report \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
  set router_violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr router_violations
      }
    }
    close $channel
  }
  set antenna_violations [check_antennas -report_file $out_dir/reports/6_eco_antenna_$round.rpt]
  if {![string is integer -strict $antenna_violations]} {
    error "check_antennas gave no count: '$antenna_violations'"
  }

  save_stage 6_eco

  # Measure
  set after_spef $out_dir/reports/6_eco_after.spef
  extract_spef $after_spef
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $mode $corner measure $out_dir/6_eco.odb $after_spef {}]
    }
  }
  run_sessions $jobs
  foreach mode $modes {
    foreach corner $corners {
      dict set after $mode $corner [read_result $work/${mode}_${corner}_measure.txt]
    }
  }
  dict set mends $round $mend
}
set added $added_all
foreach mode $modes {
  set total 0
  dict for {round counts} $cells {
    incr total [dict get $counts $mode]
  }
  dict set mode_cells $mode $total
}

# ------------------------------- Report ------------------------------------

proc value {data key} {
  if {![dict exists $data $key]} {
    error "no $key in a session's result"
  }
  return [dict get $data $key]
}

proc count {data key} {
  if {[dict exists $data $key]} {
    return [llength [dict get $data $key]]
  }
  return 0
}

set channel [open $out_dir/6_eco.rpt w]
puts $channel [format "%-24s %12s" stage 6_eco]
puts $channel [format "%-24s %12.1f" hold_margin_ps $margin]
puts $channel [format "%-24s %12.1f" setup_guard_ps $::env(ECO_SETUP_GUARD_PS)]
puts $channel [format "%-24s %12d" hold_cells_removed $unhold_count]
puts $channel [format "%-24s %12d" delay_cells_added [llength $added]]
set drive_total 0
dict for {round count} $drive_cells {
  incr drive_total $count
}
puts $channel [format "%-24s %12d" drive_buffers_added $drive_total]
puts $channel [format "%-24s %12d" router_violations $router_violations]
puts $channel [format "%-24s %12d" antenna_violations $antenna_violations]
puts $channel ""
puts $channel "Hold and removal by mode and corner, ps (parasitics extracted before and after the reroute)"
puts $channel [format "%-8s %-6s %8s %8s %6s %12s %12s %8s %8s %12s %12s" \
  mode corner under mended cells "worst before" "worst after" under violated "setup before" "setup after"]
foreach mode $modes {
  foreach corner $corners {
    set old [dict get $before $mode $corner]
    set new [dict get $after $mode $corner]
    set setup_old "-"
    set setup_new "-"
    if {$corner eq "slow"} {
      set setup_old [value $old worst_setup]
      set setup_new [value $new worst_setup]
    }
    set row_cells "-"
    if {$corner eq "slow"} {
      set row_cells [dict get $mode_cells $mode]
    }
    puts $channel [format "%-8s %-6s %8d %8d %6s %12s %12s %8d %8d %12s %12s" $mode $corner \
      [value $old under_margin] [count [dict get $mend $mode $corner] mended] $row_cells \
      [value $old worst_hold] [value $new worst_hold] [value $new under_margin] [value $new under_zero] \
      $setup_old $setup_new]
  }
}
puts $channel ""
puts $channel "Cells by endpoint (kept after the setup guard)"
foreach mode $modes {
  if {[dict exists $mend $mode slow mend]} {
    foreach chain [dict get $mend $mode slow mend] {
      puts $channel [format "%-8s %-56s %s" $mode [lindex $chain 0] [lrange $chain 1 end]]
    }
  }
}
puts $channel ""
puts $channel "Endpoints left under the margin by the mend"
foreach mode $modes {
  foreach corner $corners {
    set result [dict get $mend $mode $corner]
    if {[dict exists $result left]} {
      foreach item [dict get $result left] {
        lassign $item name at reason
        puts $channel [format "%-8s %-6s %-56s %s" $mode $at $name $reason]
      }
    }
  }
}
puts $channel ""
puts $channel "Endpoints under the margin after the reroute"
foreach mode $modes {
  foreach corner $corners {
    set result [dict get $after $mode $corner]
    if {[dict exists $result endpoint]} {
      foreach item [dict get $result endpoint] {
        puts $channel [format "%-8s %-6s %-56s %8.2f" $mode $corner {*}$item]
      }
    }
  }
}
close $channel
puts [exec head -30 $out_dir/6_eco.rpt]
