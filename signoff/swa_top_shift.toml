# swa_top_shift: power and IR of the top level in scan shift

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

# Each partition counts with the power of its own shift run, so
# signoff/swa_part_shift.toml is run first.
[[macro]]
name   = "swa_part"
lef    = "build/swa_part/views/swa_part.lef"
gds    = "build/swa_part/final.gds"
lib    = { slow = "build/swa_part/views/swa_part_slow.lib", fast = "build/swa_part/views/swa_part_fast.lib", typical = "build/swa_part/views/swa_part_typical.lib" }
report = "build/signoff/swa_part_shift/report.json"

# Scan flops and chains are put in by the layout flow. The RTL declares the
# scan ports and ties scan_out low, so functional mode is compared with
# scan_en held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops and are stitched into chains after placement"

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

# The shift run is not among the bench's listed runs, so it is named by its
# plusargs. Its FIGURE lines bound the window to the shift itself, leaving
# out the resets and register reads around it.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
