# ---------------------------------------------------------------------------
# swa_part_common.sdc  Partition derates, loads and port budgets
# ---------------------------------------------------------------------------

# Each mode file creates clk and sets its case values before sourcing this
# file. Times are in ps and loads in fF.

# ------------------------------- Scan enable -------------------------------

# Hold scan_en at the scan flops' select pins, never at the port. Held at
# the port, it would tie every clock gate's SE to 1 in shift, and OpenSTA
# then passes no rising edge, so the gated registers would drop out of the
# shift checks. Before scan insertion there are no scan flops to hold.
set scan_selects [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[info exists scan_enable_value] && [llength $scan_selects]} {
  set_case_analysis $scan_enable_value $scan_selects
}

# ------------------------------- Derates -----------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set typical_macros [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late  -cell_delay 1.10 $typical_macros

# ------------------------------- Drivers and loads -------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------- Port budgets ------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set reset_input   [get_ports rst_n]
set north_inputs  [get_ports {in_valid in_data* in_tag* cfg_* bist_start}]
set south_inputs  [get_ports out_credit]
set test_inputs   [get_ports {test_mode scan_en scan_in*}]
set north_outputs [get_ports {in_space busy bist_busy bist_done bist_fail bist_fail_map*}]
set south_outputs [get_ports {out_valid out_last out_count* out_entry*}]
set test_outputs  [get_ports scan_out*]

# Each registered port leaves 0.6 ns to the top's side.
set_input_delay  {*}$outside -max 600 $reset_input
set_input_delay  {*}$outside -max 600 $north_inputs
set_input_delay  {*}$outside -max 600 $south_inputs
set_input_delay  {*}$outside -max 600 $test_inputs
set_output_delay {*}$outside -max 600 $north_outputs
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -max 600 $test_outputs

# The minimum delays give the top's side no hold margin, so that the
# boundary's hold buffers are placed and counted in the partition. Against
# this partition's mean, the top's north strip is clocked at most about 35
# ps early at FF, which its registers' clock-to-output (38 ps at least at
# FF) covers, and 5% derate on the clock paths that the two sides do not
# share takes about 20 ps more. The south strip is clocked up to 30 ps late,
# with 10 ps of hold time at the top's registers, and the top's 5% derate on
# the partition's clock-to-output arc and on both unshared clock paths takes
# about 40 ps at FF: at -40 ps the top put 1,217 hold buffer chains on the
# out_* bits (trial of R12). The busy and BIST status
# outputs end at the top's middle registers, at the mean. At -50 ps on the
# north inputs the hold repair needed more delay than the inputs' 0.6 ns
# setup budget left at SS, and stopped after ten buffers (first trial of
# R12). The reset clears a register here asynchronously, and its removal
# check against the early north strip would need about 130 ps of delay at
# FF, so the top's reset registers for the partitions sit in the late south
# strip.
set_input_delay  {*}$outside -min   0 $reset_input
set_input_delay  {*}$outside -min -20 $north_inputs
set_input_delay  {*}$outside -min -10 $south_inputs
set_input_delay  {*}$outside -min -30 $test_inputs
set_output_delay {*}$outside -min -10 $north_outputs
set_output_delay {*}$outside -min -80 $south_outputs
set_output_delay {*}$outside -min -40 $test_outputs
