# ---------------------------------------------------------------------------
# swa_top_func_port_case.sdc  Bad functional SDC for check_clocks.tcl
# ---------------------------------------------------------------------------

# test_mode and scan_en are held low at the ports, which ties the enables of
# the four group gates to 1, so clk reaches no register behind them.
# check_clocks.tcl must fail on it.

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]
set host_clock hclk

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

source sdc/swa_top_common.sdc
