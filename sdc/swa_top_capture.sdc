# ---------------------------------------------------------------------------
# swa_top_capture.sdc  Top constraints in scan capture
# ---------------------------------------------------------------------------

# ------------------------------- Clocks ------------------------------------

# Every group gate is open while scan_en is low, so all groups capture on
# the same clk edge.
create_clock -name clk -period 10000 [get_ports clk]
set core_setup_uncertainty 300
set core_hold_uncertainty  10
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $core_hold_uncertainty [get_clocks clk]
set host_clock clk

# ------------------------------- Case analysis -----------------------------

# test_mode is held at the port. High, it leaves each group gate's enable
# to scan_en and the counter, and selects group 0 into the hclk domain.
set_case_analysis 1 [get_ports test_mode]
set scan_enable_value 0
set scan_enable_held_everywhere 1

source sdc/swa_top_common.sdc

# The synchroniser is bypassed in capture, so rst_n is an ordinary input
# against clk.
port_budget set_input_delay $core_sides 0 500 [get_ports rst_n]
