# ---------------------------------------------------------------------------
# swa_top_func.sdc  Top constraints in functional mode
# ---------------------------------------------------------------------------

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

# ------------------------------- Case analysis -----------------------------

# Hold test_mode low at the selects of the hclk multiplexer and of the reset
# synchroniser's bypass only (sdc/swa_top_common.sdc). Held at the port it
# would tie the enables of the four group gates to 1, and clk would then
# reach no register behind them.
set test_select_value 0
set scan_enable_value 0
set scan_enable_held_everywhere 1

# ------------------------------- Asynchronous inputs -----------------------

# rst_n is asserted asynchronously and reaches only the reset synchroniser
# in functional mode. Bound it to one clk period and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------- Crossings ---------------------------------

# The configuration and status words cross between clk and hclk under toggle
# handshakes. Bound every crossing path to one clk period, so that a held
# word has settled before its request passes the two-flop synchroniser, and
# drop the hold checks, which mean nothing between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn enters the clk domain only at the synchroniser that reports the
# fabric's reset to the core. Bound that path to one hclk period, which holds
# the port's own 1.1 ns budget, in place of the clk period above.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# ------------------------------- Scan input --------------------------------

# scan_in carries data only in shift, where each group's period is 10 ns.
# In this mode the tester holds scan_en low, so no scan flop samples SI, and
# the paths from scan_in, which reach only scan flops' SI pins here and in
# the partitions, carry nothing that a register takes. checks/scan_in_select.py
# proves it on each level's routed database: every load of scan_in, the
# source of each such flop's SE, and the flop's Liberty function with SE low.
# The partitions' timing views keep their scan_in arcs, since they are
# written with scan_en free, and at the core period the hop into u_part7
# missed setup by 332 ps at SS behind the hold delay that shift needs (R14).
# The paths keep a bound and their hold checks, as scan_en and test_mode do.
set_max_delay 5000 -from [get_ports scan_in*]

source sdc/swa_top_common.sdc
