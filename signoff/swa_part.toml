# swa_part: sign-off configuration of the hardened partition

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

[[mode]]
name = "func"
sdc  = ["sdc/swa_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/swa_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/swa_part_capture.sdc"]

# Every port leaves 0.6 ns to the top's side, in every mode
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
