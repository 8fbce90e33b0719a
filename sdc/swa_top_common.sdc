# ---------------------------------------------------------------------------
# swa_top_common.sdc  Top derates, loads and port budgets
# ---------------------------------------------------------------------------

# Each mode file creates its clocks, sets its case values and names the
# clock of the AHB-Lite ports (host_clock) before sourcing this file. Times
# are in ps and loads in fF.

# ------------------------------- Test mode selects -------------------------

# The selects are the loads of test_mode, through buffers, inside the hclk
# multiplexer and the reset synchroniser. The group gates' enables, the other
# loads, stay free.
if {[info exists test_select_value]} {
  set test_selects {}
  set test_nets    [get_nets test_mode]
  while {[llength $test_nets]} {
    set net       [lindex $test_nets 0]
    set test_nets [lrange $test_nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        lappend test_nets [get_nets -of_objects [get_pins $name/Y]]
      } elseif {[string match u_hclk_mux/* $name] || [string match u_core_reset/* $name]} {
        lappend test_selects $pin
      }
    }
  }
  set_case_analysis $test_select_value $test_selects
}

# ------------------------------- Scan enable -------------------------------

# In every mode scan_en is held at the scan flops' select pins. In func and
# capture, where it is held low by the tester or the system, it is also
# held at every other load (partition pins, the other clock gates' SE pins,
# the stagger counter's clear) except the logic of the group gates' enables.
# Held there, a low scan_en would tie each enable to 1, and OpenSTA passes
# no edge through a gate whose enable is constant. In shift, the other loads
# stay timed, since the tester switches scan_en between shift and capture.
set scan_selects [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[info exists scan_enable_value] && [llength $scan_selects]} {
  set_case_analysis $scan_enable_value $scan_selects
}
# Whether a cell's output reaches a clock gate's enable through at most
# depth levels of logic.
proc reaches_gate_enable {cell depth} {
  if {$depth == 0 || [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ CLK || lib_pin_name == clk"]]} {
    return 0
  }
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set next [get_cells -of_objects $load]
      if {[string match ICG* [get_property $next ref_name]] && [get_property $load lib_pin_name] eq "ENA"} {
        return 1
      }
      if {[reaches_gate_enable $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

if {[info exists scan_enable_held_everywhere] && $scan_enable_held_everywhere} {
  set scan_loads {}
  set scan_nets  [get_nets scan_en]
  while {[llength $scan_nets]} {
    set net       [lindex $scan_nets 0]
    set scan_nets [lrange $scan_nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $ref]} {
        lappend scan_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif {[string match SDF* $ref]} {
        continue
      } elseif {[reaches_gate_enable $cell 4]} {
        continue
      } else {
        lappend scan_loads $pin
      }
    }
  }
  # scan_en held low at the loads found above
  set_case_analysis $scan_enable_value $scan_loads
}

# test_mode holds still in every mode, and scan_en switches only between
# shift and capture, with at least one shift period (10 ns) around each
# switch. What they still reach (the group gates' enables, and in shift the
# scan selects through the enable tree) is bounded to half a shift period
# rather than one core cycle or one tester cycle: R12 read -547 ps at SS on
# test_mode to a group gate's enable in func and -1.21 ns on scan_en to
# u_part1 in shift against those.
set_max_delay 5000 -from [get_ports {test_mode scan_en}]

# ------------------------------- Derates -----------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# A partition's timing view has nominal arcs: write_timing_model leaves the
# derates out. The top derates its delay arcs with the rest, but a setup or
# hold arc at a partition input holds the partition's own clock and data
# paths, whose 5% the top cannot reach, and the top read the boundary's
# hold 22.6 ps better than flat timing did (u_part2/in_data[29] at FF, run
# R14: +9.5 ps against -13.0 ps; 5% of the 214 ps inside clock path and of
# the 124 ps inside data path make 16.9 ps of it, the clock pin's wire the
# rest). Setup misses the same derate, about 20 ps at SS. The checks at the
# partitions' clock pins therefore take the core clock's uncertainty and
# 20 ps more, for setup and for hold. A pin's uncertainty replaces its
# clock's at that pin in OpenSTA for both checks, so both are given here.
# The sign-off command reads a pin's setup uncertainty against the bar of
# every clock of the mode, hclk's 75 ps in func too, so the pins' setup
# uncertainty is at least the host clock's (host_setup_uncertainty, where a
# mode file sets it): 75 ps in func, 25 ps more than the derate needs.
# Where the partitions are read as netlists (flat timing), there is no
# view, the derates reach every cell, and this stays off.
set partition_views [get_lib_cells -quiet */swa_part]
if {[llength $partition_views]} {
  set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == swa_part"] -filter "lib_pin_name == clk"]
  set partition_setup_uncertainty [expr {$core_setup_uncertainty + 20}]
  if {[info exists host_setup_uncertainty]} {
    set partition_setup_uncertainty [expr {max($partition_setup_uncertainty, $host_setup_uncertainty)}]
  }
  set_clock_uncertainty -setup $partition_setup_uncertainty $partition_clock_pins
  set_clock_uncertainty -hold  [expr {$core_hold_uncertainty + 20}] $partition_clock_pins
}

# ------------------------------- Drivers and loads -------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# A partition's timing view gives its input pins no slew limit, so neither
# repair nor sign-off held the nets into them: with the lanes' tag registers
# in the middle, repair left a BUFx3 driving 320 um into u_part7/in_tag[2]
# with 1.6 ns of slew at the pin (T24), far outside the range over which the
# view was characterized. The kit's own limit on cell pins (320 ps) is held
# on every pin of the design, the partitions' pins with the rest.
set_max_transition 320 [current_design]

# ------------------------------- Port budgets ------------------------------

source /opt/signoff/sdc.tcl

# The budgets count from the mean clock arrival at the top's own registers,
# at each corner. Sign-off times one corner a session, and there the outside
# edge is the ideal clock edge plus that mean (mean_clock_arrival): the
# neighbour's launch and capture registers hang on the neighbour's tree, so
# neither the top's 5% derates nor its reconvergence credit apply to them.
# [at_mean_arrival] instead times the outside edge at the clock pin of the
# top register nearest the mean. For clk that is a south retime register
# (u_retime/out_entry[642] in R20), whose clock path shares only the clk
# port and the root buffer with the north port registers, so the derates
# took 5% of its whole latency from every port path on top of the port
# register's own: lane_data[304] read +45.1 ps of shift hold at FF without
# derates and -9.9 ps with them (T26), and every north input bit took two to
# three hold cells, which cost setup at SS.
#
# The flow's sessions load the slow and fast corners together, and a port
# delay has one value for both, so there the delays stay referenced to the
# register nearest the mean. On the inputs, most of them north, the derate
# of that register's latency is given back: the slow corner's on the -max
# delays, where setup binds, and the fast corner's on the -min delays, where
# hold binds; the other corner of each stays more pessimistic than
# sign-off. The outputs, nearly all of them south retime registers that
# share most of their clock path with the reference register, keep the
# reference's timing: on R20's database their reconvergence credit made
# them 33.7 ps better at FF and 55.9 ps at SS than the mean, so the flow
# leaves their hold short and the ECO, timed as sign-off times, mends it
# ahead of each port's driver (flow/eco_top_mode.tcl).
#
# Flat timing (checks/flat_timing.tcl) links the partitions' netlists, whose
# registers would set the mean instead; it sets ::port_mean(CLOCK), in ps,
# to the mean that the top's sign-off used in the same mode and corner.
#
# port_outside returns the words that name the outside clock, and the
# offsets in ps that the input and the output delays take on top of their
# budgets: {words input_min input_max output_min output_max}. The mean
# comes later than the ideal edge at the outside register, so it delays an
# input and leaves an output more time.
proc port_outside {clock} {
  global port_mean
  if {[info exists port_mean($clock)]} {
    set mean $port_mean($clock)
    return [list [list -clock $clock] $mean $mean [expr {-$mean}] [expr {-$mean}]]
  }
  if {[llength [sta::scenes]] == 1} {
    set mean [mean_clock_arrival $clock]
    return [list [list -clock $clock] $mean $mean [expr {-$mean}] [expr {-$mean}]]
  }
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    # Before the tree: the ideal edge.
    return [list $words 0.0 0.0 0.0 0.0]
  }
  set derate_share 0.05
  set early_back [expr { $derate_share * [mean_clock_arrival $clock fast]}]
  set late_back  [expr {-$derate_share * [mean_clock_arrival $clock slow]}]
  return [list $words $early_back $late_back 0.0 0.0]
}

set core_sides [port_outside clk]
set host_sides [port_outside $host_clock]

# Sets the -min and -max delays of ports on one side, in ps from the mean.
proc port_budget {command sides min max ports} {
  lassign $sides outside input_min input_max output_min output_max
  if {$command eq "set_input_delay"} {
    set min_offset $input_min
    set max_offset $input_max
  } else {
    set min_offset $output_min
    set max_offset $output_max
  }
  $command {*}$outside -max [expr {$max + $max_offset}] $ports
  $command {*}$outside -min [expr {$min + $min_offset}] $ports
}

set north_inputs  [get_ports {in_valid in_data*}]
set north_outputs [get_ports in_ready]
set south_inputs  [get_ports out_credit*]
set south_outputs [get_ports {out_valid* out_last* out_count* out_entry*}]
set host_inputs   [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set host_outputs  [get_ports {hreadyout hresp hrdata*}]
set test_inputs   [get_ports {test_mode scan_en scan_in*}]
set test_outputs  [get_ports scan_out*]

# North stream
port_budget set_input_delay  $core_sides 0  500 $north_inputs
port_budget set_output_delay $core_sides 0  500 $north_outputs

# South output and credits
port_budget set_input_delay  $core_sides 0  400 $south_inputs
port_budget set_output_delay $core_sides 0  400 $south_outputs

# AHB-Lite
port_budget set_input_delay  $host_sides 0 1100 $host_inputs
port_budget set_output_delay $host_sides 0 1100 $host_outputs

# Test ports
port_budget set_input_delay  $core_sides 0  500 $test_inputs
port_budget set_output_delay $core_sides 0  500 $test_outputs
