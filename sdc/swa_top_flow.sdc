# ---------------------------------------------------------------------------
# swa_top_flow.sdc  Top constraints for synthesis and layout
# ---------------------------------------------------------------------------

# test_mode and scan_en stay free here. A held value would stop the clock at
# the group gates or at every other gate, and the flow would then repair
# neither setup nor hold behind them. The sign-off modes hold them. With the
# hclk multiplexer free, the hclk domain is timed on clk as well, so that the
# paths between the two domains, which are synchronous in shift, get hold
# repair.

# ------------------------------- Clocks ------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]
set host_clock hclk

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

source sdc/swa_top_common.sdc
