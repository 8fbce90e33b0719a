# ---------------------------------------------------------------------------
# cts_top.tcl  Top clock tree balanced to the partitions' latency
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_report_top.tcl
load_corners $out_dir/3_4_stitch.odb
load_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Where a load sits: the pin's own place for a partition pin, whose
# instance origin is the partition's south-west corner, else the cell's.
# The select run to u_part0's test_mode pin went to that corner and back up
# the core's west edge, 200 um with no repeater site (R15, 0.61 ns of slew).
proc load_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    return [list $x $y]
  }
  return [$inst getLocation]
}

# A driver left without loads goes, and so does the run of buffers ahead of it.
proc remove_unloaded_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set ahead [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $ahead
  }
}

# Hold repair may use the delay cells, which give about twice the delay of
# BUFx2 for their area at the fast corner.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# ------------------------------- Test enable tree -------------------------

source flow/scan_enable_top.tcl
detailed_placement

# ------------------------------- Input port buffers -----------------------

# The AHB-Lite inputs reached the register file's logic straight from their
# pins (R11). Each input with loads gets a buffer beside its pin. The other
# inputs that meet logic there (in_valid, rst_n, scan_in) took theirs only
# in R13's ECO, after the last setup repair, and in_valid's path to the
# sequencer missed by 29 ps at SS: they take it here, ahead of the tree
# stage's repair. Nets held by the test enable tree and inputs whose loads
# are all buffers or delay cells are left as they are.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || $name eq $::env(CLOCK_PORT) || $name eq "hclk"} {
    continue
  }
  if {[string match $::env(HOST_INPUT_PORTS) $name]} {
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set master $::env(HOST_INPUT_BUFFER)
  } else {
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set master $::env(CORE_INPUT_BUFFER)
    # scan_in[0] enters at the north end of the east edge and its load, a
    # pin of u_part7, sits 188 um further south: one BUFx2 drove that run
    # with 0.324 ns of slew at SS (R15).
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      lassign [load_location $iterm] load_x load_y
      if {abs($load_x - $port_x) + abs($load_y - $port_y) > $::env(CORE_INPUT_FAR_UM) * $dbu} {
        set master $::env(CORE_INPUT_FAR_BUFFER)
      }
    }
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set core_box [$block getCoreArea]
  set x [expr {min(max($x, double([$core_box xMin]) / $dbu + 1.0), double([$core_box xMax]) / $dbu - 2.0)}]
  set y [expr {min(max($y, double([$core_box yMin]) / $dbu), double([$core_box yMax]) / $dbu - 1.0)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -location [list $x $y] \
    -buffer_name "host_input_[$bterm getId]"
  puts "input port buffer: $name ($master)"
}
detailed_placement

# ------------------------------- Fences lifted ----------------------------

# The strip fences are exclusive, so the tree's and the hold repair's
# buffers could only be legalized outside them. The registers are placed by
# now, so the fences go, and new cells may sit beside them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ------------------------------- Partition input runs ---------------------

# The middle fence took every cell of u_fanout, so the buffer between lane
# 0's tag register and u_part0's pin sat in the middle of the row, and the
# run went 370 um out and back (R12, -160 ps at SS). A run of single-load
# buffers into a partition input that is much longer than the straight line
# is laid again on that line.
set straightened 0
foreach partition_name $::env(PARTITION_ROW) {
  foreach pin [[$block findInst $partition_name] getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set run {}
    set net [$pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        break
      }
      set run [linsert $run 0 $inst]
      set net [[$inst findITerm A] getNet]
    }
    if {![llength $run] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set box [$pin getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [$box yMax]
    set walked 0
    set x $x0
    set y $y0
    foreach inst $run {
      lassign [$inst getLocation] next_x next_y
      set walked [expr {$walked + abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
    }
    set walked [expr {$walked + abs($x1 - $x) + abs($y1 - $y)}]
    set straight [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked <= 1.5 * $straight + 20 * $dbu} {
      continue
    }
    set count [llength $run]
    set index 1
    foreach inst $run {
      $inst setLocation [expr {int($x0 + ($x1 - $x0) * $index / ($count + 1.0))}] \
        [expr {int($y0 + ($y1 - $y0) * $index / ($count + 1.0))}]
      incr index
    }
    incr straightened
  }
}
puts "partition input runs laid straight: $straightened"
detailed_placement

# ------------------------------- Output port buffers ----------------------

# The AHB-Lite outputs left logic without a buffer, and out_valid[7] took
# its port buffer from a net that also served the north strip, 200 um away
# (R12, -89 ps). Each output whose net is not one buffer or inverter beside
# its pin, with no other load, gets a buffer there, fed from the first net
# of the repeater chain that reached it. Buffers left without loads are
# removed.
proc chain_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set output_master [[ord::get_db] findMaster $::env(OUTPUT_PORT_BUFFER)]
set output_reach [expr {$::env(OUTPUT_PORT_REACH_UM) * $dbu}]
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver [$net getFirstOutput]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "NULL" && $loads == 0 && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $output_reach} {
      continue
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set source [chain_source $net]
  set core_box [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax] - [$output_master getWidth])}]
  set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax] - [$output_master getHeight])}]
  set buffer [odb::dbInst_create $block $output_master "output_port_[$bterm getId]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "output_port_[$bterm getId]_net"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  remove_unloaded_drivers $net
  incr output_buffers
}
global_connect
puts "output port buffers: $output_buffers"
detailed_placement

# ------------------------------- Clock wires -------------------------------

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------- Partitions off the clock ------------------

# The tree builder would put the partitions on a macro tree of its own. Their
# clock pins leave the group nets for the build and are driven afterwards
# from the group gates, at a time set by the partitions' own latency.
set partition_gates {}
foreach name $::env(PARTITION_ROW) {
  dict set partition_gates $name [partition_group $name]
  [[$block findInst $name] findITerm $::env(PARTITION_CLOCK_PIN)] disconnect
}

# ------------------------------- Tree --------------------------------------

clock_tree_synthesis \
  -root_buf                    $::env(CTS_ROOT_BUFFER) \
  -buf_list                    $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size        $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets \
  -apply_ndr                   none

set_placement_padding -global -left 0 -right 0
detailed_placement
load_tree_constraints
estimate_parasitics -placement

# A buffer between the loads and the net that drove them, which it now
# drives. Returns the new net.
proc buffer_ahead {iterms master name x y} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  return $new_net
}

# ------------------------------- Copies merged ----------------------------

# The tree builder copied gate 0 and the hclk multiplexer for far clusters
# (clone_1_...). The shift SDC names shift_g0 on gate 0 itself, so in R12 the
# 2,000 registers behind the copy were timed on clk in shift, and the
# copies' names, which hold a '/', did not read back from the flow's own
# SPEF. Each copy's loads return to its original, through a repeated run
# where they are far, and the branches that fed only the copy go.
set copy_step [expr {$::env(COPY_RUN_STEP_UM) * $dbu}]
set copy_master [[ord::get_db] findMaster $::env(COPY_RUN_BUFFER)]
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
    lappend copies $inst $original_name
  }
}
set merged 0
set kept 0
foreach {inst original_name} $copies {
  # The hclk multiplexer's copy stays, under its original's name with a
  # suffix, so that the SDC's test_mode case analysis (cells named
  # u_hclk_mux/*) reaches its select too. Merged back in R13, it put the
  # register file's subtree behind a 310 um repeated run, 154 ps from the
  # mean of the hclk port registers at SS against 125.
  set plain_name [string map {"\\" ""} $original_name]
  if {[string match $::env(HOST_CLOCK_MUX)/* $plain_name]} {
    if {![$inst rename "${plain_name}_copy"]} {
      error "the copy [$inst getName] cannot take the name ${plain_name}_copy"
    }
    puts "[$inst getName]: kept beside $plain_name"
    incr kept
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    set original [$block findInst [string map {"\\" ""} $original_name]]
  }
  if {$original eq "NULL" || [$original getMaster] ne [$inst getMaster]} {
    error "no original of the copy [$inst getName]"
  }
  set target [[$original getFirstOutput] getNet]
  set copy_net [[$inst getFirstOutput] getNet]
  lassign [$original getLocation] x0 y0
  set run 0
  foreach load [$copy_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    $load disconnect
    lassign [load_location $load] x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set stages [expr {int(floor(double($length) / $copy_step))}]
    set net $target
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set distance [expr {double($stage) * $length / ($stages + 1)}]
      if {$distance <= $across} {
        set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
      }
      set repeater [odb::dbInst_create $block $copy_master "copy_run_[$inst getId]_${run}_$stage"]
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $block "copy_run_[$inst getId]_${run}_${stage}_net"]
      $net setSigType CLOCK
      [$repeater findITerm Y] connect $net
    }
    $load connect $net
    incr run
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "[$inst getName]: $run loads moved to [$original getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net
  foreach net $inputs {
    remove_unloaded_drivers $net
  }
  incr merged
}
puts "tree copies merged: $merged, kept: $kept"
global_connect
detailed_placement
estimate_parasitics -placement

# Timing is brought up to date first, since the netlist may have changed.
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  return [dict get [corner_arrivals $pin] slow]
}

# ------------------------------- Empty gates -------------------------------

# The gates of groups 1 to 3 have no sinks during the build, so the latency
# balancer puts a chain of delay buffers ahead of them to match group 0's
# tree. Their clock pins are joined again to the first net that also feeds
# other loads, and the chain is removed.
set empty_gates {}
for {set group 1} {$group < 4} {incr group} {
  foreach cell [group_gates $group] {
    lappend empty_gates [sta::sta_to_db_inst $cell]
  }
}
set chain {}
foreach gate $empty_gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set previous $gate
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set others 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && $load ne $previous && [lsearch -exact $empty_gates $load] < 0} {
        incr others
      }
    }
    if {$others} {
      break
    }
    set previous [$driver getInst]
    lappend chain $previous
    set net [[$previous findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
}
# Each buffer goes after the ones it drove, so its output net is empty.
set removed {}
foreach inst $chain {
  if {[lsearch -exact $removed $inst] >= 0} {
    continue
  }
  set output_net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend removed $inst
}
set removed [llength $removed]
puts "buffers removed ahead of the empty gates: $removed"
estimate_parasitics -placement

# ------------------------------- Test clock of the host domain ------------

# In test mode the hclk domain takes group 0's clock through u_hclk_mux. The
# tree builder balanced that input with a chain of 45 delay buffers, which
# put the host registers about 1 ns after the core registers in shift and
# broke hold on the chain hops between them (R10, -0.96 ns at SS). The
# chain is removed, so the host registers take group 0's clock with their
# own tree.
# The multiplexer's copy (kept above) shares the original's input nets, so a
# net of the chain may feed both.
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(HOST_CLOCK_MUX)/* [$inst getName]]} {
    lappend mux_cells $inst
  }
}
foreach inst $mux_cells {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    # Buffers back from the mux's input whose output feeds only the next
    # buffer of the chain or the multiplexer's cells
    set chain {}
    set net [$input getNet]
    set previous $inst
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set others 0
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && $load ne $previous && [lsearch -exact $mux_cells $load] < 0} {
          incr others
        }
      }
      if {$others} {
        break
      }
      set previous [$driver getInst]
      lappend chain $previous
      set net [[$previous findITerm A] getNet]
    }
    set removed 0
    foreach buffer $chain {
      if {![string match delaybuf* [$buffer getName]]} {
        continue
      }
      set net_ahead [[$buffer findITerm A] getNet]
      set net_after [[$buffer getFirstOutput] getNet]
      set loads {}
      foreach iterm [$net_after getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net_after
      foreach load $loads {
        $load connect $net_ahead
      }
      incr removed
    }
    if {$removed} {
      puts "[$inst getName]/[[$input getMTerm] getName]: $removed delay buffers removed"
    }
  }
}
detailed_placement
estimate_parasitics -placement

# ------------------------------- Clock port buffer ------------------------

# The port's driver in the SDC is BUFx2, and the tree's root stood away from
# the pin. With a strong buffer at the pin and the stronger group gates
# below, the gates' outputs moved from 278 to 220 ps at SS (R11).
set clock_term [$block findBTerm $::env(CLOCK_PORT)]
set clock_net [$clock_term getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pin_box [$clock_term getBBox]
set core_box [$block getCoreArea]
set port_master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core_box yMax] - 2 * [$port_master getHeight]}]
buffer_ahead $loads $::env(CLOCK_PORT_BUFFER) clock_port_buffer $pin_x $pin_y
puts "clock port buffer drives [llength $loads] loads"

# ------------------------------- Group gates upsized -----------------------

# ICGx1 drives group 0's whole tree and the partitions' clock chains.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_stagger* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(GROUP_GATE_CELL)]
  }
}
detailed_placement
estimate_parasitics -placement

# ------------------------------- Leaf balance -----------------------------

# The tree builder left 250 ps between the earliest and the latest leaf at
# SS (R10), so the port registers sat up to 120 ps from the mean. Each early
# leaf gets delay buffers ahead of it until it is within the tolerance of the
# latest one, in a few rounds because a buffer's delay depends on its load.
proc register_leaves {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set mixed 0
    set usable 1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] || [$master isBlock]} {
        set usable 0
        break
      }
      if {[$master isSequential]} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set mixed 1
      }
    }
    if {$usable && [llength $registers]} {
      lappend found [list $inst [lindex $registers 0] $registers $mixed]
    }
  }
  return $found
}
# ------------------------------- Long leaves ------------------------------

# In the strips the tree builder's clusters stretched up to 256 um along a
# row (R11), and such leaves broke the clock-pin slew limit. The registers of
# a longer leaf are split into runs along x, each behind a copy of the leaf
# buffer at its centre. A leaf that also drives further buffers keeps them.
# Left whole, such leaves gave the slowest clock pins of R12 (136 ps at TT).
#
# Each copy takes its clock from the nearest of the leaf buffer and the
# buffers up to LEAF_RUN_LEVELS above it. The tree builder clustered one
# register at x = 55 um with three at 190 to 201 um behind a leaf buffer at
# 53 um, fed from a buffer at 184 um: the clock ran 133 um west and 141 um
# back east (T23, T25). Wire delay is the same at both corners while cell
# delay falls by about 45% at FF, so after the balance at SS that run read
# 43 to 68 ps after its neighbours at FF alone, and the hold cells that FF
# then asked for on lane_data[127], [128] and [135] broke setup at SS
# (T23: -12.4 ps). Fed from the buffer at 184 um, the run is early, and
# the leaf balance below delays it with cells, which scale with the rest.
proc nearest_tree_net {leaf x y levels} {
  set best_net [[$leaf getFirstOutput] getNet]
  lassign [$leaf getLocation] best_x best_y
  set best [expr {abs($best_x - $x) + abs($best_y - $y)}]
  set inst $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_net [$input getNet]
    }
  }
  return $best_net
}
set span_limit [expr {$::env(LEAF_SPAN_UM) * $dbu}]
set split 0
set moved_runs 0
foreach leaf [register_leaves] {
  lassign $leaf inst sink registers mixed
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $registers]
  set first_x [lindex [[[lindex $sorted 0] getInst] getLocation] 0]
  set last_x  [lindex [[[lindex $sorted end] getInst] getLocation] 0]
  if {$last_x - $first_x <= $span_limit} {
    continue
  }
  set runs {}
  set run  {}
  set run_x $first_x
  foreach iterm $sorted {
    set x [lindex [[$iterm getInst] getLocation] 0]
    if {[llength $run] && $x - $run_x > $span_limit} {
      lappend runs $run
      set run {}
      set run_x $x
    }
    lappend run $iterm
  }
  lappend runs $run
  set index 0
  foreach run $runs {
    set x 0
    set y 0
    foreach iterm $run {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set run_x [expr {$x / [llength $run]}]
    set run_y [expr {$y / [llength $run]}]
    set run_net [buffer_ahead $run [[$inst getMaster] getName] "leaf_run_[$inst getId]_$index" $run_x $run_y]
    set source [nearest_tree_net $inst $run_x $run_y $::env(LEAF_RUN_LEVELS)]
    if {$source ne [[$inst getFirstOutput] getNet]} {
      set copy_input [[[$run_net getFirstOutput] getInst] findITerm A]
      $copy_input disconnect
      $copy_input connect $source
      incr moved_runs
    }
    incr index
  }
  remove_unloaded_drivers [[$inst getFirstOutput] getNet]
  incr split
}
puts "long leaves split: $split, runs fed from a nearer tree buffer: $moved_runs"
detailed_placement
estimate_parasitics -placement

set sta_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
# The delay buffers of a round are legalized before the next round reads
# the arrivals, since in the narrow north strip legalizing a chain moved it
# far enough to make the north strip 60 ps late (first trial of R12). The
# first round under-corrects, and the later ones add what is left.
for {set round 0} {$round < $::env(LEAF_ROUNDS)} {incr round} {
  detailed_placement
  set leaves [register_leaves]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set clk_leaves {}
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf inst sink
    set times [corner_arrivals [dict get $sta_pins $sink]]
    if {[dict exists $times slow]} {
      lappend clk_leaves $leaf
      lappend arrivals [dict get $times slow]
    }
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}$arrivals]
  }
  set round_added 0
  foreach leaf $clk_leaves arrival $arrivals {
    lassign $leaf inst sink registers mixed
    set step [expr {$round == 0 ? 1.5 * $::env(LEAF_STEP_PS) : $::env(LEAF_STEP_PS)}]
    set count [expr {int(($latest - $::env(LEAF_TOLERANCE_PS) - $arrival) / $step)}]
    lassign [$inst getLocation] x y
    if {$count > 0 && $mixed} {
      # A leaf that also drives further buffers delays only its own
      # registers, behind a copy of itself at their centre.
      set centre_x 0
      set centre_y 0
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] register_x register_y
        incr centre_x $register_x
        incr centre_y $register_y
      }
      set x [expr {$centre_x / [llength $registers]}]
      set y [expr {$centre_y / [llength $registers]}]
      buffer_ahead $registers [[$inst getMaster] getName] "leaf_split_[$inst getId]_$round" $x $y
      set count [expr {$count - 1}]
      set inst [[lindex $registers 0] getNet]
      set inst [[$inst getFirstOutput] getInst]
      incr round_added
    }
    for {set step 0} {$step < $count} {incr step} {
      buffer_ahead [list [$inst findITerm A]] $::env(TREE_DELAY_BUFFER) "leaf_delay_[$inst getId]_${round}_$step" $x $y
      incr round_added
    }
  }
  puts [format "leaf balance round %d: %d leaves, target %.1f ps, leaves from %.1f to %.1f ps, %d buffers" $round \
    [llength $clk_leaves] $latest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $round_added]
}
detailed_placement
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_top_clock

# ------------------------------- Strip skew --------------------------------

# The port budgets have a minimum of 0 against the mean arrival of the
# top's clk registers. The north strip's input registers are clocked early
# and every other register late, by delay buffers ahead of each leaf buffer
# whose registers are not all input registers of the north strip. The lane
# valid registers and in_ready stay late with the rest, since the in_valid
# path to them has no slack for an early capture (CR-4 of the review).
proc early_register {inst} {
  foreach pattern $::env(STRIP_EARLY_REGISTERS) {
    if {[string match $pattern [string map [list "\\" ""] [$inst getName]]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set early 0
  set usable 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set usable 0
      break
    }
    incr registers
    incr early [early_register $sink]
  }
  if {$usable && $registers && $early < $registers} {
    lappend leaves $inst
  }
}
foreach inst $leaves {
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  for {set step 0} {$step < $::env(STRIP_SKEW_BUFFERS)} {incr step} {
    buffer_ahead [list $input] $::env(STRIP_SKEW_BUFFER) "strip_skew_[$inst getId]_$step" $x $y
  }
}
puts "leaf buffers delayed against the north input registers: [llength $leaves]"
detailed_placement
estimate_parasitics -placement
report_top_clock

# ------------------------------- Port register window ----------------------

# The strip offset moves whole leaves, and the spread that the balance leaves
# among them (up to the tolerance and a step) comes on top of it. In R15 the
# leaf of lane 7's valid, tag and busy registers sat 45.9 ps after the mean
# here and 57.2 ps after the port registers' mean at SS once routed, against
# 50. A leaf with a port register more than the late window after the mean
# at either corner loses the last delay buffer ahead of it, and one with a
# port register more than the early window before it gains one.
proc port_register_pins {} {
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

sta::worst_slack_cmd max
set port_pins [port_register_pins]
set port_means {}
foreach corner $::env(CORNERS) {
  set times {}
  foreach pin $port_pins {
    set pin_times [corner_arrivals $pin]
    if {[dict exists $pin_times $corner]} {
      lappend times [dict get $pin_times $corner]
    }
  }
  dict set port_means $corner [lindex [spread $times] 1]
}
set late_leaves {}
set early_leaves {}
foreach pin $port_pins {
  set pin_times [corner_arrivals $pin]
  set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  foreach corner $::env(CORNERS) {
    if {![dict exists $pin_times $corner]} {
      continue
    }
    set offset [expr {[dict get $pin_times $corner] - [dict get $port_means $corner]}]
    if {$offset > $::env(PORT_WINDOW_LATE_PS)} {
      dict set late_leaves [$leaf getName] $leaf
    } elseif {$offset < -$::env(PORT_WINDOW_EARLY_PS)} {
      dict set early_leaves [$leaf getName] $leaf
    }
  }
}
set trimmed 0
dict for {name leaf} $late_leaves {
  if {[dict exists $early_leaves $name]} {
    continue
  }
  set input [$leaf findITerm A]
  set ahead_net [$input getNet]
  set ahead [$ahead_net getFirstOutput]
  if {$ahead eq "NULL" || ![regexp {^(strip_skew|leaf_delay)_} [[$ahead getInst] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$ahead_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    continue
  }
  set ahead [$ahead getInst]
  set source [[$ahead findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $ahead
  odb::dbNet_destroy $ahead_net
  $input connect $source
  incr trimmed
}
set padded 0
dict for {name leaf} $early_leaves {
  if {[dict exists $late_leaves $name]} {
    continue
  }
  lassign [$leaf getLocation] x y
  buffer_ahead [list [$leaf findITerm A]] $::env(TREE_DELAY_BUFFER) "port_window_[$leaf getId]" $x $y
  incr padded
}
puts [format "port register window: mean %s ps; %d of %d late leaves one buffer earlier, %d of %d early leaves one later" \
  [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $port_means $corner]}] ", "] \
  $trimmed [dict size $late_leaves] $padded [dict size $early_leaves]]
detailed_placement
estimate_parasitics -placement
report_top_clock

# ------------------------------- Partition latency -------------------------

set partition_latency [partition_latency_at slow]
puts [format "partition register latency taken %.1f ps" $partition_latency]

# ------------------------------- Partition clocks --------------------------

# The register tree behind gate 0 may need to be delayed alone. The tree
# builder may have cloned gate 0 for a far cluster of registers, so every
# copy of it is found.
set register_loads {}
set host_mux_inputs {}
foreach cell [group_gates 0] {
  set loads {}
  foreach iterm [[[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match $::env(HOST_CLOCK_MUX)/* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend host_mux_inputs $iterm
    }
  }
  lappend register_loads [list [sta::sta_to_db_inst $cell] $loads]
}

# Each partition is driven through a chain of its own, with a buffer every
# step along the strip from its group's gate and then down to its pin.
set step [expr {$::env(PARTITION_CLOCK_WIRE_UM) * $dbu}]
set driver_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DRIVER)]
dict for {name group} $partition_gates {
  set gate [sta::sta_to_db_inst [group_gate $group]]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "group_gate_${group}_net"]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
  }
  lassign [$gate getLocation] gate_x gate_y
  set iterm [[$block findInst $name] findITerm $::env(PARTITION_CLOCK_PIN)]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[$box yMax] + 2 * [$driver_master getHeight]}]
  set across [expr {abs($pin_x - $gate_x)}]
  set length [expr {$across + abs($pin_y - $gate_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$stage * $length / $stages}]
    if {$distance <= $across} {
      set x [expr {$gate_x + ($pin_x > $gate_x ? $distance : -$distance)}]
      set y $gate_y
    } else {
      set x $pin_x
      set y [expr {$gate_y + ($pin_y > $gate_y ? 1 : -1) * ($distance - $across)}]
    }
    set driver [odb::dbInst_create $block $driver_master "${name}_clock_$stage"]
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clock_${stage}_net"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
  }
  $iterm connect $net
  puts "$name clocked from group $group through $stages buffers"
}
detailed_placement
estimate_parasitics -placement

set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
set latest 0.0
foreach name $::env(PARTITION_ROW) {
  set time [expr {[slow_arrival [get_pins $name/$::env(PARTITION_CLOCK_PIN)]] + $partition_latency}]
  set latest [expr {max($latest, $time)}]
  puts [format "%-10s registers at %.1f ps through the pin, top mean %.1f ps" $name $time $mean]
}

# ------------------------------- Balance -----------------------------------

# The top's registers are delayed behind group 0's gates until they are no
# earlier than the latest partition's registers. The buffer is a root-sized
# one, because gate 0 drives several branches of the tree: behind a BUFx2
# the north strip came 95 ps late (second trial of R12).
set tolerance $::env(PARTITION_TOLERANCE_PS)
set added 0
while {$mean < $latest - $tolerance && $added < $::env(TREE_DELAY_LIMIT)} {
  foreach entry $register_loads {
    lassign $entry gate_inst loads
    buffer_ahead $loads $::env(TREE_DELAY_ROOT_BUFFER) tree_delay_[$gate_inst getId]_$added {*}[$gate_inst getLocation]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  incr added
}
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
puts [format "tree delay buffers %d per gate, top mean %.1f ps" $added $mean]

# Partitions still early for the mean get buffers in series ahead of the
# last chain driver. Hung at the pin itself, the last BUFx2 drove the
# partition's root with 169 ps of slew at SS (R12).
foreach name $::env(PARTITION_ROW) {
  set inst [$block findInst $name]
  set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
  set last_driver [[[$iterm getNet] getFirstOutput] getInst]
  set driver_input [$last_driver findITerm A]
  lassign [$last_driver getLocation] x y
  set pads 0
  set pin [get_pins $name/$::env(PARTITION_CLOCK_PIN)]
  while {[slow_arrival $pin] + $partition_latency < $mean - $tolerance && $pads < $::env(TREE_DELAY_LIMIT)} {
    buffer_ahead [list $driver_input] $::env(PARTITION_PAD_BUFFER) ${name}_clock_pad$pads $x $y
    estimate_parasitics -placement
    incr pads
  }
  puts [format "%-10s %2d pad buffers, registers at %.1f ps through the pin" $name $pads \
    [expr {[slow_arrival $pin] + $partition_latency}]]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------- Host clock in test mode ------------------

# In shift the host registers take group 0's clock through the hclk
# multiplexer. Its test input hung below gate 0's tree-delay buffers, and the
# host registers came 135 ps after the mean of the port registers at SS
# (R11), which broke hold on the AHB-Lite inputs that shift times against
# clk. The input moves to the gate's own output and is delayed until the
# host registers sit a little ahead of that mean.
proc host_mux_selects {} {
  set selects {}
  set nets [list [get_nets $::env(TEST_MODE_PORT)]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif {[string match *$::env(HOST_CLOCK_MUX)/* [get_full_name $cell]]} {
        lappend selects $pin
      }
    }
  }
  return $selects
}

proc behind_group_gate {net group} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp $::env(SCAN_GROUP_GATE) [$inst getName] -> found]} {
      return [expr {$found == $group}]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set gate_net [[[sta::sta_to_db_inst [group_gate 0]] findITerm GCLK] getNet]
set host_test_inputs {}
foreach inst [$block getInsts] {
  if {![string match *$::env(HOST_CLOCK_MUX)/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [behind_group_gate [$iterm getNet] 0]} {
      lappend host_test_inputs $iterm
    }
  }
}
foreach iterm $host_test_inputs {
  $iterm disconnect
  $iterm connect $gate_net
}
estimate_parasitics -placement

sta::worst_slack_cmd max
set host_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if {![dict exists [corner_arrivals $pin] slow]} {
    lappend host_pins $pin
  }
}
set host_selects [host_mux_selects]
proc host_test_mean {pins selects} {
  set_case_analysis 1 $selects
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get [corner_arrivals $pin] slow]}]
  }
  set_case_analysis 0 $selects
  return [expr {$total / [llength $pins]}]
}
set host_target [expr {[mean_clock_arrival $::env(CLOCK_PORT) slow] - $::env(HOST_TEST_EARLY_PS)}]
set host_pads 0
set host_mean [host_test_mean $host_pins $host_selects]
while {$host_mean < $host_target && $host_pads < $::env(TREE_DELAY_LIMIT)} {
  lassign [[[lindex $host_test_inputs 0] getInst] getLocation] x y
  buffer_ahead $host_test_inputs $::env(TREE_DELAY_BUFFER) host_test_pad$host_pads $x $y
  estimate_parasitics -placement
  incr host_pads
  set host_mean [host_test_mean $host_pins $host_selects]
}
puts [format "host registers in test mode: %d pins, %d pad buffers, mean %.1f ps, target %.1f ps" \
  [llength $host_pins] $host_pads $host_mean $host_target]

# ------------------------------- Multiplexer select ------------------------

# The select of the hclk multiplexer reached the multiplexer and the copy
# that the tree builder made 310 um away from one INVx1, with 1.79 ns of
# slew at SS (R12). Case analysis holds the net, so no repair sees it. Every
# load of a select net beyond the reach gets a repeated run of its own from
# the driver, along x first.
proc repeat_to_load {net load master step name} {
  set block [ord::get_db_block]
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [load_location $load] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  $load disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {double($stage) * $length / $stages}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_$stage"]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${stage}_net"]
    [$repeater findITerm Y] connect $net
  }
  $load connect $net
  return $stages
}

set select_step  [expr {$::env(SELECT_STEP_UM) * $dbu}]
set select_reach [expr {$::env(SELECT_REACH_UM) * $dbu}]
set select_nets {}
foreach inst [$block getInsts] {
  if {![string match *$::env(HOST_CLOCK_MUX)/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $select_nets $net] < 0} {
      lappend select_nets $net
    }
  }
}
set run 0
foreach net $select_nets {
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [load_location $load] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $select_reach} {
      continue
    }
    set stages [repeat_to_load $net $load $::env(SELECT_REPEATER) $select_step select_run_$run]
    puts "[$net getName]: [[$load getInst] getName]/[[$load getMTerm] getName] through $stages repeaters"
    incr run
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_top_clock

# ------------------------------- Scan chains by leaf -----------------------

source flow/scan_reorder_top.tcl
detailed_placement
estimate_parasitics -placement

# ------------------------------- Group gate enables ------------------------

# Gate 0 sits by the clock root, 93 um from the stagger counter's enable
# logic, and its enable arrived with 152 ps of slew, which raised the gate's
# setup time to 92 ps: -10.4 ps at SS in func (R15). A gate whose enable
# driver is beyond the reach gets a buffer beside it.
set enable_buffers 0
for {set group 0} {$group < 4} {incr group} {
  foreach cell [group_gates $group] {
    set gate [sta::sta_to_db_inst $cell]
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [$gate getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $::env(GATE_ENABLE_REACH_UM) * $dbu} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GATE_ENABLE_BUFFER)] \
      "gate_enable_[$gate getId]"]
    $buffer setLocation $x1 $y1
    $buffer setPlacementStatus PLACED
    set enable_net [odb::dbNet_create $block "gate_enable_[$gate getId]_net"]
    $enable disconnect
    $enable connect $enable_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $enable_net
    incr enable_buffers
  }
}
puts "group gate enable buffers: $enable_buffers"

# ------------------------------- Strip crossings ---------------------------

# The partitions fill the row from the core's west edge to its east edge. A
# net between the strips whose pins all lie far from a channel crossed the
# row over a partition, where no repeater finds a site: in R15 two scan hops
# and a select run along the west edge and lane 7's valid along the east
# edge ran 200 um, with up to 0.61 ns of slew at SS. Such a net gets a buffer
# in the nearest channel, which takes the loads on the far strip, so that
# the wire crosses the row in the channel, where the later repairs find
# sites for repeaters. The buffer is held, so that no repair removes it.
set part_boxes {}
foreach name $::env(PARTITION_ROW) {
  set box [[$block findInst $name] getBBox]
  lappend part_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set part_boxes [lsort -integer -index 0 $part_boxes]
set row_south [lindex $part_boxes 0 1]
set row_north [lindex $part_boxes 0 3]
set channels {}
foreach left [lrange $part_boxes 0 end-1] right [lrange $part_boxes 1 end] {
  lappend channels [list [lindex $left 2] [lindex $right 0]]
}
set ::crossing_rows [list $row_south $row_north $dbu]
proc strip_of {y} {
  lassign $::crossing_rows south north dbu
  if {$y >= $north - $dbu} {
    return north
  } elseif {$y <= $south + $dbu} {
    return south
  }
  return side
}
set crossing_master [[ord::get_db] findMaster $::env(CROSSING_BUFFER)]
set crossings 0
set crossing_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [load_location $driver] driver_x driver_y
  set home [strip_of $driver_y]
  if {$home eq "side"} {
    continue
  }
  set far {}
  set xs [list $driver_x]
  set side 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [load_location $iterm] x y
    set strip [strip_of $y]
    if {$strip eq "side"} {
      set side 1
    } elseif {$strip ne $home} {
      lappend far $iterm
      lappend xs $x
    }
  }
  if {$side || ![llength $far]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set best ""
  foreach channel $channels {
    lassign $channel c0 c1
    set distance [expr {max(0, $c0 - $high, $low - $c1)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $c0 $c1]
    }
  }
  lassign $best distance c0 c1
  if {$distance <= $::env(CROSSING_REACH_UM) * $dbu} {
    continue
  }
  set buffer [odb::dbInst_create $block $crossing_master "strip_crossing_$crossings"]
  $buffer setLocation [expr {($c0 + $c1 - [$crossing_master getWidth]) / 2}] [expr {($row_south + $row_north) / 2}]
  $buffer setPlacementStatus PLACED
  lappend crossing_buffers $buffer
  set crossing_net [odb::dbNet_create $block "strip_crossing_${crossings}_net"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $crossing_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $crossing_net
  puts [format "strip crossing: %s from %s at x %.1f to %d loads, through the channel at x %.1f" [$net getName] $home \
    [expr {double($driver_x) / $dbu}] [llength $far] [expr {($c0 + $c1) / 2.0 / $dbu}]]
  incr crossings
}
puts "strip crossings through channels: $crossings"
# global_connect skips cells that are held, so the supplies are joined first.
global_connect
foreach buffer $crossing_buffers {
  $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# ------------------------------- Repair ------------------------------------

report_corners tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_gate_cloning
# The hold repair stops at its buffer cap, which bounds the hold buffers'
# share of the area. What it leaves stands in the report.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
mirror_cells 4_1_cts
check_placement -verbose
estimate_parasitics -placement
report_corners repaired
report_checks -path_delay min -group_path_count 20 -format end -scenes fast

# ------------------------------- Clock nets held ---------------------------

# The route stage's repairs put wire buffers on clock nets (R11), behind
# which 206 clock pins broke the slew limit. Every clock net is now held as
# the tree stage leaves it.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "clock nets held: $held"

# ------------------------------- Reports -----------------------------------

utl::redirectFileBegin $out_dir/4_1_cts.rpt
report_corners clock_tree
puts ""
report_top_clock
puts ""
puts "scan_en at the partition pins"
foreach name $::env(PARTITION_ROW) {
  report_checks -from [get_ports $::env(SCAN_ENABLE_PORT)] -to [get_pins $name/scan_en] -format end -scenes slow
}
utl::redirectFileEnd

save_stage 4_1_cts
