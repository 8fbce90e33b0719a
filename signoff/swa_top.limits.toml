# swa_top: the top level's part of the specification

kind = "block"
kit  = "asap7"
cells = 32000                      # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # 3% at 1.25x power is 2.4% at power, 2.0% of it from the bumps to the partitions

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# North stream
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# South output and credits
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# West AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_max_window_latency"
max    = 11

[[goal]]
figure = "bench_max_dense_tile_cycles"
max    = 1280

[[goal]]
figure = "bench_max_sparse_tile_cycles"
max    = 256

# Outline at RTL freeze: eight 100.7 um partitions, seven channels of at most
# 12 um and the ring give at most 894 um of width; about 4:1 gives 224 um
[[goal]]
figure = "die_area_um2"
max    = 200000
