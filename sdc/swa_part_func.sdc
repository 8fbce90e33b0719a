# ---------------------------------------------------------------------------
# swa_part_func.sdc  Partition constraints in functional mode
# ---------------------------------------------------------------------------

# ------------------------------- Clock -------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------- Case analysis -----------------------------

# Functional mode: test_mode is low and the scan flops take their D input.
set_case_analysis 0 [get_ports test_mode]
set scan_enable_value 0

source sdc/swa_part_common.sdc
