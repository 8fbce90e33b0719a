# ---------------------------------------------------------------------------
# swa_top_flow.sdc  Top constraints for synthesis and layout
# ---------------------------------------------------------------------------

# test_mode and scan_en stay free at the ports here. A held port would stop
# the clock at the group gates or at every other gate, and the flow would
# then repair neither setup nor hold behind them. Only the selects of the
# hclk multiplexer and of the reset bypass are held low, so that the hclk
# domain is timed on hclk alone; the shift mode times it on group 0.

# ------------------------------- Clocks ------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set core_setup_uncertainty 30
set core_hold_uncertainty  10
set host_setup_uncertainty 75
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $host_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold  $core_hold_uncertainty [get_clocks {clk hclk}]
set host_clock hclk
set test_select_value 0

# ------------------------------- Asynchronous inputs -----------------------

# rst_n is asserted asynchronously. Bound it to one clk period and drop its
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------- Crossings ---------------------------------

# The configuration and status words cross between clk and hclk under toggle
# handshakes. Bound every crossing path to one clk period and drop the hold
# checks, which mean nothing between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn enters the clk domain only at the synchroniser that reports the
# fabric's reset to the core. Bound that path to one hclk period, which holds
# the port's own 1.1 ns budget, in place of the clk period above.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# ------------------------------- Test inputs -------------------------------

# test_mode is static in every mode, and scan_en switches only between shift
# and capture with at least one shift period (10 ns) around each switch. Their
# paths are bounded to half a shift period rather than one core cycle, and
# their hold checks are dropped because the values are static while the
# clocks run.
set_max_delay 5000 -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# scan_in carries data only in shift, where each group's period is 10 ns.
# At the core period the port's 500 ps budget left its hop into u_part7
# without setup slack, and the hold repair would not delay it (R12 trials).
set_max_delay 5000 -from [get_ports scan_in*]

source sdc/swa_top_common.sdc
