# swa_top_shift: power and IR of swa_top in scan shift
# Written by flow/shift_configs.py from signoff/swa_top.toml; edit that file instead.
# The shift run is not a listed run of the bench, so it is named by its
# plusargs, and its FIGURE lines bound the window to the shift itself.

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

# The register file's writable fields use hwdata bits 3:0 and 15:8 only, and
# htrans bit 1 alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY.
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[16]", "hwdata[17]",
          "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
          "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bits that no register field holds, and the BUSY/IDLE bit of htrans"

# ------------------------------- Crossings ---------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.ack", "u_status_sync.request", "u_status_sync.ack"]
reason = "toggle handshake of the configuration and status words, each toggle through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.hold_enable", "u_config_sync.hold_stride", "u_config_sync.hold_width_tiles",
          "u_config_sync.hold_height_tiles", "u_config_sync.hold_valid", "u_config_sync.hold_bist",
          "u_config_sync.epoch"]
reason = "held in hclk registers from the request toggle until its acknowledge; the clk side loads them on the synchronised request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.hold_word"]
reason = "held in clk registers from the request toggle until its acknowledge; the hclk side loads it on the synchronised request edge"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the core reset synchroniser, so the tester drives the core reset from rst_n directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "asserted asynchronously, released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_status_sync.u_host_reset_sync.stage1"]
reason = "the fabric's reset reaches the clk domain only through the status word's reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset reaches the hclk domain only through the register file's reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["u_regs.write_low"]
to     = ["scan_out"]
reason = "a scan chain's last flop drives scan_out; the port carries data only in shift, where the hclk domain takes group 0's clock"

# Power and IR: the dense-tile workload. Each partition counts with its own
# run's power. The supplies are fed at bumps on a 50 um grid, VDD and VSS
# alternating, each on the nearest M9 strap of its net. The points below
# were written by flow/bumps.py from the top's grid.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
sources.VDD = [
  ["M9", 37.160, 35.160],
  ["M9", 137.160, 35.160],
  ["M9", 237.160, 35.160],
  ["M9", 337.160, 35.160],
  ["M9", 437.160, 35.160],
  ["M9", 537.160, 35.160],
  ["M9", 637.160, 35.160],
  ["M9", 737.160, 35.160],
  ["M9", 837.160, 35.160],
  ["M9", 87.160, 85.160],
  ["M9", 187.160, 85.160],
  ["M9", 287.160, 85.160],
  ["M9", 387.160, 85.160],
  ["M9", 487.160, 85.160],
  ["M9", 587.160, 85.160],
  ["M9", 687.160, 85.160],
  ["M9", 787.160, 85.160],
  ["M9", 37.160, 135.160],
  ["M9", 137.160, 135.160],
  ["M9", 237.160, 135.160],
  ["M9", 337.160, 135.160],
  ["M9", 437.160, 135.160],
  ["M9", 537.160, 135.160],
  ["M9", 637.160, 135.160],
  ["M9", 737.160, 135.160],
  ["M9", 837.160, 135.160],
  ["M9", 87.160, 185.160],
  ["M9", 187.160, 185.160],
  ["M9", 287.160, 185.160],
  ["M9", 387.160, 185.160],
  ["M9", 487.160, 185.160],
  ["M9", 587.160, 185.160],
  ["M9", 687.160, 185.160],
  ["M9", 787.160, 185.160],
]
sources.VSS = [
  ["M9", 112.160, 35.160],
  ["M9", 212.160, 35.160],
  ["M9", 312.160, 35.160],
  ["M9", 412.160, 35.160],
  ["M9", 512.160, 35.160],
  ["M9", 612.160, 35.160],
  ["M9", 712.160, 35.160],
  ["M9", 812.160, 35.160],
  ["M9", 62.160, 85.160],
  ["M9", 162.160, 85.160],
  ["M9", 262.160, 85.160],
  ["M9", 362.160, 85.160],
  ["M9", 462.160, 85.160],
  ["M9", 562.160, 85.160],
  ["M9", 662.160, 85.160],
  ["M9", 762.160, 85.160],
  ["M9", 862.160, 85.160],
  ["M9", 112.160, 135.160],
  ["M9", 212.160, 135.160],
  ["M9", 312.160, 135.160],
  ["M9", 412.160, 135.160],
  ["M9", 512.160, 135.160],
  ["M9", 612.160, 135.160],
  ["M9", 712.160, 135.160],
  ["M9", 812.160, 135.160],
  ["M9", 62.160, 185.160],
  ["M9", 162.160, 185.160],
  ["M9", 262.160, 185.160],
  ["M9", 362.160, 185.160],
  ["M9", 462.160, 185.160],
  ["M9", 562.160, 185.160],
  ["M9", 662.160, 185.160],
  ["M9", 762.160, 185.160],
  ["M9", 862.160, 185.160],
]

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
