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
