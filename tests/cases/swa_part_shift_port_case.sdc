# ---------------------------------------------------------------------------
# swa_part_shift_port_case.sdc  Bad shift SDC for check_clocks.tcl
# ---------------------------------------------------------------------------

# scan_en is held at the port, which ties every clock gate's SE to 1, so the
# gated registers lose their rising edge. check_clocks.tcl must fail on it.

create_clock -name clk -period 10000 -waveform {0 400} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold   10 [get_clocks clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/swa_part_common.sdc
