# ---------------------------------------------------------------------------
# swa_part_func.sdc  Partition constraints in functional mode
# ---------------------------------------------------------------------------

# ------------------------------- Clock -------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------- Case analysis -----------------------------

# Functional mode: the scan flops take their D input. The partition reads no
# test_mode, so that port needs no case value.
set scan_enable_value 0

source sdc/swa_part_common.sdc
