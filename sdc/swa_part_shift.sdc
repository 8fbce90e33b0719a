# ---------------------------------------------------------------------------
# swa_part_shift.sdc  Partition constraints in scan shift
# ---------------------------------------------------------------------------

# ------------------------------- Clock -------------------------------------

# The partition's clk pin carries its group clock: one 0.4 ns pulse of the
# 400 MHz tester clock in every four.
create_clock -name clk -period 10000 -waveform {0 400} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold   10 [get_clocks clk]

# ------------------------------- Case analysis -----------------------------

# Scan shift: the scan flops take their SI input. The partition reads no
# test_mode, so that port needs no case value.
set scan_enable_value 1

source sdc/swa_part_common.sdc
