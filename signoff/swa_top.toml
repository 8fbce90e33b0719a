# swa_top: sign-off configuration of the top level

include = "signoff/swa_top.limits.toml"
design  = "designs/swa_top.json"

[files]
synth = "build/swa_top/1_synth.v"
odb   = "build/swa_top/final.odb"
gds   = "build/swa_top/final.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "swa_part"
lef  = "build/swa_part/views/swa_part.lef"
gds  = "build/swa_part/final.gds"
lib  = { slow = "build/swa_part/views/swa_part_slow.lib", fast = "build/swa_part/views/swa_part_fast.lib", typical = "build/swa_part/views/swa_part_typical.lib" }

[[mode]]
name = "func"
sdc  = ["sdc/swa_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/swa_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/swa_top_capture.sdc"]

# Test ports in functional mode, against clk
[[timing.port]]
name      = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in shift and capture, against the tester's clk
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
