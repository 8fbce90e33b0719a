# ---------------------------------------------------------------------------
# cts.tcl  Clock tree, early macro taps, setup and hold repair
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
load_corners $out_dir/3_4_stitch.odb
load_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------- Clock wires -------------------------------

# The platform's clock wire is 51 ohm/um. The tree is routed on the upper
# layers, so it is estimated on them.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------- Macros off the clock ----------------------

# The tree builder puts the macros on a tree of their own with a latency
# unrelated to the registers'. Their clock pins leave the net for the
# build and are tapped from the register tree afterwards.
set clock_net [$block findNet $::env(CLOCK_PORT)]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    $iterm disconnect
    lappend macro_pins $iterm
  }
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

# ------------------------------- Macro taps --------------------------------

# Each macro is clocked ahead of the registers that drive it, so that its
# input hold is met by arrival rather than by buffers on every input. A
# buffer at the macro's clock pin keeps the pin's 25 fF off the tree, and
# its input takes the ungated tree net that comes nearest the lead.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Nets of the tree before any clock gate: only these carry the free clock.
proc ungated_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set output_net [[[$iterm getInst] getFirstOutput] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      }
    }
  }
  return $found
}

set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
set target [expr {$mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set reach [expr {$::env(MACRO_TAP_REACH_UM) * $dbu}]
puts [format "register mean arrival %.1f ps, macro target %.1f ps" $mean $target]

set taps {}
foreach net [ungated_tree_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend taps [list $net [pin_centre $iterm] [arrival $name]]
    }
  }
}

set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set tap_delay $::env(MACRO_TAP_DELAY_PS)
foreach iterm $macro_pins {
  set macro [[$iterm getInst] getName]
  set pin_name "$macro/[[$iterm getMTerm] getName]"
  lassign [pin_centre $iterm] x y

  set buffer [odb::dbInst_create $block $tap_master "macro_clock_[string map {/ _} $macro]"]
  $buffer setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set buffer_input [$buffer findITerm A]

  set candidates {}
  foreach tap $taps {
    lassign $tap net position time
    lassign $position tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach} {
      lappend candidates [list $net $time]
    }
  }
  if {![llength $candidates]} {
    error "no ungated clock net within reach of $pin_name"
  }

  # The wire to the buffer adds to its delay. Each trial measures the
  # delay from tap to pin, which ranks the next candidate.
  set delay $tap_delay
  set trials {}
  for {set trial 0} {$trial < 6 && [llength $candidates]} {incr trial} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net time
      lappend ranked [list [expr {abs($time + $delay - $target)}] $net $time]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss net tap_time
    set candidates [lsearch -all -inline -not -exact -index 0 $candidates $net]
    $buffer_input connect $net
    estimate_parasitics -placement
    set time [arrival $pin_name]
    set delay [expr {$time - $tap_time}]
    lappend trials [list $time $net]
    $buffer_input disconnect
  }

  # The latest tap that is not late is kept, and buffers in series bring
  # it up to the target. Without one, the earliest tap is kept.
  set tolerance $::env(MACRO_TAP_TOLERANCE_PS)
  set best {}
  foreach measured [lsort -real -index 0 $trials] {
    if {[lindex $measured 0] <= $target + $tolerance || ![llength $best]} {
      set best $measured
    }
  }
  $buffer_input connect [lindex $best 1]
  set time [lindex $best 0]
  set pads 0
  while {$target - $time > $tolerance && $pads < 8} {
    incr pads
    set pad [odb::dbInst_create $block $tap_master "[$buffer getName]_pad$pads"]
    $pad setLocation {*}[$buffer getLocation]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "[$pad getName]_net"]
    $pad_net setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $buffer_net
    [$pad findITerm Y] connect $pad_net
    $iterm connect $pad_net
    set buffer_net $pad_net
    estimate_parasitics -placement
    set time [arrival $pin_name]
  }
  set best [list $time [lindex $best 1]]
  puts [format "%-20s tapped at %-24s with %d pad buffers, arrival %.1f ps, target %.1f ps" \
    $pin_name [[lindex $best 1] getName] $pads [lindex $best 0] $target]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------- Repair ------------------------------------

report_corners tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
mirror_cells 4_1_cts
check_placement -verbose
estimate_parasitics -placement
report_corners repaired

# ------------------------------- Reports -----------------------------------

utl::redirectFileBegin $out_dir/4_1_cts.rpt
report_corners clock_tree
puts ""
report_clock_arrivals
utl::redirectFileEnd

save_stage 4_1_cts
