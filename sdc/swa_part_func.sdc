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

# scan_en is also held low at the port. A low SE never stops a clock gate,
# and the held port keeps the macro chip enables and the gates' test enables
# out of the functional paths, where scan_en is static.
set_case_analysis 0 [get_ports scan_en]

source sdc/swa_part_common.sdc
