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
# rest). The hold checks at the partitions' clock pins take 20 ps more
# uncertainty for it. Setup misses the same derate, about 20 ps at SS, but
# a setup uncertainty on these pins is read for every clock, hclk too,
# whose own is larger, so setup across the boundary is left to flat timing
# (checks/flat_timing.tcl), which read it passing but for the scan_in hop
# in R14. Where the partitions are read as netlists (flat timing), there is
# no view, the derates reach every cell, and this stays off.
set partition_views [get_lib_cells -quiet */swa_part]
if {[llength $partition_views]} {
  set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == swa_part"] -filter "lib_pin_name == clk"]
  set_clock_uncertainty -hold [expr {$core_hold_uncertainty + 20}] $partition_clock_pins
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
# The budgets count from the mean clock arrival at the top's own registers.
# Flat timing (checks/flat_timing.tcl) links the partitions' netlists, whose
# registers would set that mean instead, so it names the reference register
# that the top's sign-off chose for each clock in ::port_reference.
if {[info exists ::port_reference(clk)]} {
  set core_outside [list -clock clk -reference_pin [get_pins $::port_reference(clk)]]
} else {
  set core_outside [at_mean_arrival clk]
}
if {[info exists ::port_reference($host_clock)]} {
  set host_outside [list -clock $host_clock -reference_pin [get_pins $::port_reference($host_clock)]]
} else {
  set host_outside [at_mean_arrival $host_clock]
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
set_input_delay  {*}$core_outside -max  500 $north_inputs
set_input_delay  {*}$core_outside -min    0 $north_inputs
set_output_delay {*}$core_outside -max  500 $north_outputs
set_output_delay {*}$core_outside -min    0 $north_outputs

# South output and credits
set_input_delay  {*}$core_outside -max  400 $south_inputs
set_input_delay  {*}$core_outside -min    0 $south_inputs
set_output_delay {*}$core_outside -max  400 $south_outputs
set_output_delay {*}$core_outside -min    0 $south_outputs

# AHB-Lite
set_input_delay  {*}$host_outside -max 1100 $host_inputs
set_input_delay  {*}$host_outside -min    0 $host_inputs
set_output_delay {*}$host_outside -max 1100 $host_outputs
set_output_delay {*}$host_outside -min    0 $host_outputs

# Test ports
set_input_delay  {*}$core_outside -max  500 $test_inputs
set_input_delay  {*}$core_outside -min    0 $test_inputs
set_output_delay {*}$core_outside -max  500 $test_outputs
set_output_delay {*}$core_outside -min    0 $test_outputs
