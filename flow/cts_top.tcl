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

# Hold repair may use the delay cells, which give about twice the delay of
# BUFx2 for their area at the fast corner.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# ------------------------------- Test enable tree -------------------------

# The placement repair buffered scan_en, 3,200 loads across the row, as a
# daisy chain of about 50 load buffers: 1.8 ns from the port to u_part7 at
# SS in R10. The chain is taken out and the net buffered again as a tree.
proc driven_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend found {*}[driven_buffers [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}
foreach port $::env(TREE_BUFFERED_PORTS) {
  set chain [lmap inst [driven_buffers [[$block findBTerm $port] getNet]] {$inst getName}]
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  puts "$port: [llength $chain] buffers removed"
}
repair_design -buffer_gain $::env(FANOUT_BUFFER_GAIN)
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
foreach inst [$block getInsts] {
  if {![string match $::env(HOST_CLOCK_MUX)/* [$inst getName]]} {
    continue
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    # Buffers that each drive one load, back from the mux's input
    set chain {}
    set net [$input getNet]
    while {[llength [$net getITerms]] == 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set removed 0
    foreach buffer $chain {
      if {![string match delaybuf* [$buffer getName]]} {
        continue
      }
      set net_ahead [[$buffer findITerm A] getNet]
      set net_after [[$buffer getFirstOutput] getNet]
      foreach iterm [$net_after getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      $load disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net_after
      $load connect $net_ahead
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
set sta_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
for {set round 0} {$round < $::env(LEAF_ROUNDS)} {incr round} {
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
    set count [expr {int(($latest - $::env(LEAF_TOLERANCE_PS) - $arrival) / $::env(LEAF_STEP_PS))}]
    lassign [$inst getLocation] x y
    if {$count > 0 && $mixed} {
      # A leaf that also drives further buffers delays only its own
      # registers, behind a copy of itself.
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
  set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "leaf balance round %d: %d leaves, latest %.1f ps, spread %.1f ps, %d buffers" $round \
    [llength $clk_leaves] $latest $spread $round_added]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------- Strip skew --------------------------------

# The input delays and the output delays have a minimum of 0 against the
# mean arrival, and 5% of derate on this tree's latency already takes about
# 50 ps of the ports' hold margin at the fast corner. The strip named here is
# clocked late by delay buffers ahead of each leaf buffer whose registers
# all sit in it, so the other strip comes early against the mean.
set die_box [$block getDieArea]
set middle_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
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
  set inside 1
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    set north [expr {[lindex [$sink getLocation] 1] >= $middle_y}]
    if {![$master isSequential] || [string match ICG* [$master getName]] || $north != ($::env(STRIP_SKEW_LATE) eq "north")} {
      set inside 0
      break
    }
    incr sinks
  }
  if {$inside && $sinks} {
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
puts "$::env(STRIP_SKEW_LATE) strip leaf buffers delayed: [llength $leaves]"
detailed_placement
estimate_parasitics -placement

# ------------------------------- Partition latency -------------------------

set partition_latency [partition_latency_at slow]
puts [format "partition register latency taken %.1f ps" $partition_latency]

# ------------------------------- Partition clocks --------------------------

# The register tree behind gate 0 may need to be delayed alone. The tree
# builder may have cloned gate 0 for a far cluster of registers, so every
# copy of it is found.
set register_loads {}
foreach cell [group_gates 0] {
  set loads {}
  foreach iterm [[[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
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
# earlier than the latest partition's registers.
set tolerance $::env(PARTITION_TOLERANCE_PS)
set added 0
while {$mean < $latest - $tolerance && $added < $::env(TREE_DELAY_LIMIT)} {
  foreach entry $register_loads {
    lassign $entry gate_inst loads
    buffer_ahead $loads $::env(TREE_DELAY_BUFFER) tree_delay_[$gate_inst getId]_$added {*}[$gate_inst getLocation]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  incr added
}
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
puts [format "tree delay buffers %d per gate, top mean %.1f ps" $added $mean]

# Partitions still early for the mean get buffers in series at the pin.
foreach name $::env(PARTITION_ROW) {
  set inst [$block findInst $name]
  set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + 2 * [[[ord::get_db] findMaster $::env(PARTITION_PAD_BUFFER)] getHeight]}]
  set pads 0
  set pin [get_pins $name/$::env(PARTITION_CLOCK_PIN)]
  while {[slow_arrival $pin] + $partition_latency < $mean - $tolerance && $pads < $::env(TREE_DELAY_LIMIT)} {
    buffer_ahead [list $iterm] $::env(PARTITION_PAD_BUFFER) ${name}_clock_pad$pads $x $y
    estimate_parasitics -placement
    incr pads
  }
  puts [format "%-10s %2d pad buffers, registers at %.1f ps through the pin" $name $pads \
    [expr {[slow_arrival $pin] + $partition_latency}]]
}
detailed_placement
estimate_parasitics -placement
report_top_clock

# ------------------------------- Repair ------------------------------------

report_corners tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_gate_cloning
# The hold repair stops at its buffer cap, which bounds the hold buffers'
# share of the area. What it leaves stands in the report.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners repaired
report_checks -path_delay min -group_path_count 20 -format end -scenes fast

# ------------------------------- Reports -----------------------------------

utl::redirectFileBegin $out_dir/4_1_cts.rpt
report_corners clock_tree
puts ""
report_top_clock
utl::redirectFileEnd

save_stage 4_1_cts
