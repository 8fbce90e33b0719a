# swa_part_shift: power and IR of swa_part in scan shift
# Written by flow/shift_configs.py from signoff/swa_part.toml; edit that file instead.
# The shift run is not a listed run of the bench, so it is named by its
# plusargs, and its FIGURE lines bound the window to the shift itself.

include = "signoff/swa_part.limits.toml"
design  = "designs/swa_part.json"

[files]
synth = "build/swa_part/1_synth.v"
odb   = "build/swa_part/final.odb"
gds   = "build/swa_part/final.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan flops and chains are put in by the layout flow. The RTL declares the
# scan ports and ties scan_out low, so functional mode is compared with
# scan_en held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops and are stitched into chains after placement"

# test_mode stands in the partition's port list for the top's wiring. Inside
# the partition only scan_en acts, on the clock gates and macro enables.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "reserved test port of the partition; scan_en alone controls its clock gates and macro enables"

[[mode]]
name = "func"
sdc  = ["sdc/swa_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/swa_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/swa_part_capture.sdc"]

# Power and IR: scan shift, with the specification's idle SRAM figure
# added to each macro. The partition is fed
# at its M6 supply pins.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
macro_mw.fakeram7_128x64 = 0.05
macro_mw.fakeram_256x64  = 0.05

# Every port leaves 0.6 ns to the top's side, in every mode
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
