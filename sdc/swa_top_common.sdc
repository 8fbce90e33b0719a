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

# Hold scan_en at the scan flops' select pins, never at the port. Held low
# at the port it would tie every group gate's enable to 1, and held high it
# would tie every other gate's SE to 1. OpenSTA passes no rising edge
# through such a gate. Before scan insertion there are no scan flops.
set scan_selects [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[info exists scan_enable_value] && [llength $scan_selects]} {
  set_case_analysis $scan_enable_value $scan_selects
}

# ------------------------------- Derates -----------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------- Drivers and loads -------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------- Port budgets ------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set host_outside [at_mean_arrival $host_clock]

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
