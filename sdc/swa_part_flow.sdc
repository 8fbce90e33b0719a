# ---------------------------------------------------------------------------
# swa_part_flow.sdc  Partition constraints for synthesis and layout
# ---------------------------------------------------------------------------

# test_mode and scan_en stay free here. A held value would stop the clock at
# every gate whose enable it fixes, and the flow would then repair neither
# setup nor hold behind that gate. The sign-off modes hold them.

# ------------------------------- Clock -------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------- Scan enable -------------------------------

# scan_en switches only between shift and capture, and the tester leaves at
# least one shift period (10 ns) around each switch. Its paths are bounded to
# half a shift period rather than one core cycle, and their hold checks are
# dropped because the value is static while the clocks run.
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

source sdc/swa_part_common.sdc
