# ---------------------------------------------------------------------------
# swa_top_shift.sdc  Top constraints in scan shift
# ---------------------------------------------------------------------------

# ------------------------------- Clocks ------------------------------------

# The tester clock is high for 0.4 ns, so that every edge of a group lies
# at least 2.1 ns from every edge of the other groups.
create_clock -name clk -period 2500 -waveform {0 400} [get_ports clk]

# Each group gate passes one clk pulse in four, group 0 first. Edges 1, 2
# and 9 of clk are its rise, fall and next rise.
create_generated_clock -name shift_g0 -source [get_ports clk] -edges {1 2  9} [get_pins {u_stagger/g_group\[0\].u_gate/u_icg/GCLK}]
create_generated_clock -name shift_g1 -source [get_ports clk] -edges {3 4 11} [get_pins {u_stagger/g_group\[1\].u_gate/u_icg/GCLK}]
create_generated_clock -name shift_g2 -source [get_ports clk] -edges {5 6 13} [get_pins {u_stagger/g_group\[2\].u_gate/u_icg/GCLK}]
create_generated_clock -name shift_g3 -source [get_ports clk] -edges {7 8 15} [get_pins {u_stagger/g_group\[3\].u_gate/u_icg/GCLK}]

set core_setup_uncertainty 300
set core_hold_uncertainty  10
set_clock_uncertainty -setup $core_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $core_hold_uncertainty [all_clocks]

# The hclk domain runs on shift_g0 through the multiplexer, and the tester
# times the AHB-Lite ports against clk.
set host_clock clk

# ------------------------------- Case analysis -----------------------------

# test_mode is held at the port. High, it leaves each group gate's enable
# to scan_en and the counter, and selects group 0 into the hclk domain.
set_case_analysis 1 [get_ports test_mode]
set scan_enable_value 1

source sdc/swa_top_common.sdc

# The synchroniser is bypassed in shift, so rst_n is an ordinary input
# against clk.
port_budget set_input_delay $core_sides 0 500 [get_ports rst_n]
