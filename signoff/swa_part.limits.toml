# swa_part: the partition's part of the specification

kind = "block"
kit  = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # 3% at 1.25x power is 2.4% at power, 0.4% of it inside the partition

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: 1:2 at 53% of 9,533 um2 of cells and macros gives
# about 19,250 um2 of die with its 2.16 um ring; 20,000 leaves 51% at least
[[goal]]
figure = "die_area_um2"
max    = 20000
