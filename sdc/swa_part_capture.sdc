# ---------------------------------------------------------------------------
# swa_part_capture.sdc  Partition constraints in scan capture
# ---------------------------------------------------------------------------

# ------------------------------- Clock -------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold   10 [get_clocks clk]

# ------------------------------- Case analysis -----------------------------

# Scan capture: the scan flops take their D input. The partition reads no
# test_mode, so that port needs no case value.
set scan_enable_value 0

source sdc/swa_part_common.sdc
