# swa_top_shift: power and IR of swa_top in scan shift
# Written by flow/shift_configs.py from signoff/swa_top.toml; edit that file instead.
# The shift run is not a listed run of the bench, so it is named by its
# plusargs, and its FIGURE lines bound the window to the shift itself.

include = "signoff/swa_top.limits.toml"
design  = "designs/swa_top.json"

[vars]
part_model = "rtl/swa_part.sv"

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

# The gate-level runs take each partition as its final netlist, given by
# -D part_model=build/signoff/swa_part/layout/final.v (the partition sign-off
# run's export, without fill and tap cells), as make signoff does. Where no
# partition has been built (CI), the partition's RTL stands in.
[[macro]]
name  = "swa_part"
model = ["$part_model"]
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
scheme = "other"
from   = ["hresetn"]
modes  = ["shift", "capture"]
reason = "in test mode the hclk domain runs on group 0's clock, and the tester holds hresetn high"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_status_sync.u_host_reset_sync.stage1"]
modes  = ["func"]
reason = "the fabric's reset reaches the clk domain only through the status word's reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part7.scan_in"]
modes  = ["func"]
reason = "scan_in carries data only in shift; in func the tester holds scan_en low, so no scan flop of either level samples SI (checks/scan_in_select.py proves it on each level's routed database), and the func SDC bounds the paths at 5 ns"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset reaches the hclk domain only through the register file's reset synchroniser"

# Power and IR: scan shift. Each partition counts with its own
# run's power. Each rail has a bump on every second crossing of its own M9
# and M8 straps, 50 um apart, the two rails interleaved, and each bump feeds
# three points along its M9 strap under a 16 um pad. The points below were
# written by flow/bumps.py from the top's grid.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
sources.VDD = [
  ["M9", 24.660, 24.660],
  ["M9", 24.660, 18.660],
  ["M9", 24.660, 30.660],
  ["M9", 24.660, 74.660],
  ["M9", 24.660, 68.660],
  ["M9", 24.660, 80.660],
  ["M9", 24.660, 124.660],
  ["M9", 24.660, 118.660],
  ["M9", 24.660, 130.660],
  ["M9", 24.660, 174.660],
  ["M9", 24.660, 168.660],
  ["M9", 24.660, 180.660],
  ["M9", 74.660, 24.660],
  ["M9", 74.660, 18.660],
  ["M9", 74.660, 30.660],
  ["M9", 74.660, 74.660],
  ["M9", 74.660, 68.660],
  ["M9", 74.660, 80.660],
  ["M9", 74.660, 124.660],
  ["M9", 74.660, 118.660],
  ["M9", 74.660, 130.660],
  ["M9", 74.660, 174.660],
  ["M9", 74.660, 168.660],
  ["M9", 74.660, 180.660],
  ["M9", 124.660, 24.660],
  ["M9", 124.660, 18.660],
  ["M9", 124.660, 30.660],
  ["M9", 124.660, 74.660],
  ["M9", 124.660, 68.660],
  ["M9", 124.660, 80.660],
  ["M9", 124.660, 124.660],
  ["M9", 124.660, 118.660],
  ["M9", 124.660, 130.660],
  ["M9", 124.660, 174.660],
  ["M9", 124.660, 168.660],
  ["M9", 124.660, 180.660],
  ["M9", 174.660, 24.660],
  ["M9", 174.660, 18.660],
  ["M9", 174.660, 30.660],
  ["M9", 174.660, 74.660],
  ["M9", 174.660, 68.660],
  ["M9", 174.660, 80.660],
  ["M9", 174.660, 124.660],
  ["M9", 174.660, 118.660],
  ["M9", 174.660, 130.660],
  ["M9", 174.660, 174.660],
  ["M9", 174.660, 168.660],
  ["M9", 174.660, 180.660],
  ["M9", 224.660, 24.660],
  ["M9", 224.660, 18.660],
  ["M9", 224.660, 30.660],
  ["M9", 224.660, 74.660],
  ["M9", 224.660, 68.660],
  ["M9", 224.660, 80.660],
  ["M9", 224.660, 124.660],
  ["M9", 224.660, 118.660],
  ["M9", 224.660, 130.660],
  ["M9", 224.660, 174.660],
  ["M9", 224.660, 168.660],
  ["M9", 224.660, 180.660],
  ["M9", 274.660, 24.660],
  ["M9", 274.660, 18.660],
  ["M9", 274.660, 30.660],
  ["M9", 274.660, 74.660],
  ["M9", 274.660, 68.660],
  ["M9", 274.660, 80.660],
  ["M9", 274.660, 124.660],
  ["M9", 274.660, 118.660],
  ["M9", 274.660, 130.660],
  ["M9", 274.660, 174.660],
  ["M9", 274.660, 168.660],
  ["M9", 274.660, 180.660],
  ["M9", 324.660, 24.660],
  ["M9", 324.660, 18.660],
  ["M9", 324.660, 30.660],
  ["M9", 324.660, 74.660],
  ["M9", 324.660, 68.660],
  ["M9", 324.660, 80.660],
  ["M9", 324.660, 124.660],
  ["M9", 324.660, 118.660],
  ["M9", 324.660, 130.660],
  ["M9", 324.660, 174.660],
  ["M9", 324.660, 168.660],
  ["M9", 324.660, 180.660],
  ["M9", 374.660, 24.660],
  ["M9", 374.660, 18.660],
  ["M9", 374.660, 30.660],
  ["M9", 374.660, 74.660],
  ["M9", 374.660, 68.660],
  ["M9", 374.660, 80.660],
  ["M9", 374.660, 124.660],
  ["M9", 374.660, 118.660],
  ["M9", 374.660, 130.660],
  ["M9", 374.660, 174.660],
  ["M9", 374.660, 168.660],
  ["M9", 374.660, 180.660],
  ["M9", 424.660, 24.660],
  ["M9", 424.660, 18.660],
  ["M9", 424.660, 30.660],
  ["M9", 424.660, 74.660],
  ["M9", 424.660, 68.660],
  ["M9", 424.660, 80.660],
  ["M9", 424.660, 124.660],
  ["M9", 424.660, 118.660],
  ["M9", 424.660, 130.660],
  ["M9", 424.660, 174.660],
  ["M9", 424.660, 168.660],
  ["M9", 424.660, 180.660],
  ["M9", 474.660, 24.660],
  ["M9", 474.660, 18.660],
  ["M9", 474.660, 30.660],
  ["M9", 474.660, 74.660],
  ["M9", 474.660, 68.660],
  ["M9", 474.660, 80.660],
  ["M9", 474.660, 124.660],
  ["M9", 474.660, 118.660],
  ["M9", 474.660, 130.660],
  ["M9", 474.660, 174.660],
  ["M9", 474.660, 168.660],
  ["M9", 474.660, 180.660],
  ["M9", 524.660, 24.660],
  ["M9", 524.660, 18.660],
  ["M9", 524.660, 30.660],
  ["M9", 524.660, 74.660],
  ["M9", 524.660, 68.660],
  ["M9", 524.660, 80.660],
  ["M9", 524.660, 124.660],
  ["M9", 524.660, 118.660],
  ["M9", 524.660, 130.660],
  ["M9", 524.660, 174.660],
  ["M9", 524.660, 168.660],
  ["M9", 524.660, 180.660],
  ["M9", 574.660, 24.660],
  ["M9", 574.660, 18.660],
  ["M9", 574.660, 30.660],
  ["M9", 574.660, 74.660],
  ["M9", 574.660, 68.660],
  ["M9", 574.660, 80.660],
  ["M9", 574.660, 124.660],
  ["M9", 574.660, 118.660],
  ["M9", 574.660, 130.660],
  ["M9", 574.660, 174.660],
  ["M9", 574.660, 168.660],
  ["M9", 574.660, 180.660],
  ["M9", 624.660, 24.660],
  ["M9", 624.660, 18.660],
  ["M9", 624.660, 30.660],
  ["M9", 624.660, 74.660],
  ["M9", 624.660, 68.660],
  ["M9", 624.660, 80.660],
  ["M9", 624.660, 124.660],
  ["M9", 624.660, 118.660],
  ["M9", 624.660, 130.660],
  ["M9", 624.660, 174.660],
  ["M9", 624.660, 168.660],
  ["M9", 624.660, 180.660],
  ["M9", 674.660, 24.660],
  ["M9", 674.660, 18.660],
  ["M9", 674.660, 30.660],
  ["M9", 674.660, 74.660],
  ["M9", 674.660, 68.660],
  ["M9", 674.660, 80.660],
  ["M9", 674.660, 124.660],
  ["M9", 674.660, 118.660],
  ["M9", 674.660, 130.660],
  ["M9", 674.660, 174.660],
  ["M9", 674.660, 168.660],
  ["M9", 674.660, 180.660],
  ["M9", 724.660, 24.660],
  ["M9", 724.660, 18.660],
  ["M9", 724.660, 30.660],
  ["M9", 724.660, 74.660],
  ["M9", 724.660, 68.660],
  ["M9", 724.660, 80.660],
  ["M9", 724.660, 124.660],
  ["M9", 724.660, 118.660],
  ["M9", 724.660, 130.660],
  ["M9", 724.660, 174.660],
  ["M9", 724.660, 168.660],
  ["M9", 724.660, 180.660],
  ["M9", 774.660, 24.660],
  ["M9", 774.660, 18.660],
  ["M9", 774.660, 30.660],
  ["M9", 774.660, 74.660],
  ["M9", 774.660, 68.660],
  ["M9", 774.660, 80.660],
  ["M9", 774.660, 124.660],
  ["M9", 774.660, 118.660],
  ["M9", 774.660, 130.660],
  ["M9", 774.660, 174.660],
  ["M9", 774.660, 168.660],
  ["M9", 774.660, 180.660],
  ["M9", 824.660, 24.660],
  ["M9", 824.660, 18.660],
  ["M9", 824.660, 30.660],
  ["M9", 824.660, 74.660],
  ["M9", 824.660, 68.660],
  ["M9", 824.660, 80.660],
  ["M9", 824.660, 124.660],
  ["M9", 824.660, 118.660],
  ["M9", 824.660, 130.660],
  ["M9", 824.660, 174.660],
  ["M9", 824.660, 168.660],
  ["M9", 824.660, 180.660],
  ["M9", 874.660, 24.660],
  ["M9", 874.660, 18.660],
  ["M9", 874.660, 30.660],
  ["M9", 874.660, 74.660],
  ["M9", 874.660, 68.660],
  ["M9", 874.660, 80.660],
  ["M9", 874.660, 124.660],
  ["M9", 874.660, 118.660],
  ["M9", 874.660, 130.660],
  ["M9", 874.660, 174.660],
  ["M9", 874.660, 168.660],
  ["M9", 874.660, 180.660],
]
sources.VSS = [
  ["M9", 12.160, 12.160],
  ["M9", 12.160, 6.160],
  ["M9", 12.160, 18.160],
  ["M9", 12.160, 62.160],
  ["M9", 12.160, 56.160],
  ["M9", 12.160, 68.160],
  ["M9", 12.160, 112.160],
  ["M9", 12.160, 106.160],
  ["M9", 12.160, 118.160],
  ["M9", 12.160, 162.160],
  ["M9", 12.160, 156.160],
  ["M9", 12.160, 168.160],
  ["M9", 12.160, 212.160],
  ["M9", 12.160, 206.160],
  ["M9", 12.160, 218.160],
  ["M9", 62.160, 12.160],
  ["M9", 62.160, 6.160],
  ["M9", 62.160, 18.160],
  ["M9", 62.160, 62.160],
  ["M9", 62.160, 56.160],
  ["M9", 62.160, 68.160],
  ["M9", 62.160, 112.160],
  ["M9", 62.160, 106.160],
  ["M9", 62.160, 118.160],
  ["M9", 62.160, 162.160],
  ["M9", 62.160, 156.160],
  ["M9", 62.160, 168.160],
  ["M9", 62.160, 212.160],
  ["M9", 62.160, 206.160],
  ["M9", 62.160, 218.160],
  ["M9", 112.160, 12.160],
  ["M9", 112.160, 6.160],
  ["M9", 112.160, 18.160],
  ["M9", 112.160, 62.160],
  ["M9", 112.160, 56.160],
  ["M9", 112.160, 68.160],
  ["M9", 112.160, 112.160],
  ["M9", 112.160, 106.160],
  ["M9", 112.160, 118.160],
  ["M9", 112.160, 162.160],
  ["M9", 112.160, 156.160],
  ["M9", 112.160, 168.160],
  ["M9", 112.160, 212.160],
  ["M9", 112.160, 206.160],
  ["M9", 112.160, 218.160],
  ["M9", 162.160, 12.160],
  ["M9", 162.160, 6.160],
  ["M9", 162.160, 18.160],
  ["M9", 162.160, 62.160],
  ["M9", 162.160, 56.160],
  ["M9", 162.160, 68.160],
  ["M9", 162.160, 112.160],
  ["M9", 162.160, 106.160],
  ["M9", 162.160, 118.160],
  ["M9", 162.160, 162.160],
  ["M9", 162.160, 156.160],
  ["M9", 162.160, 168.160],
  ["M9", 162.160, 212.160],
  ["M9", 162.160, 206.160],
  ["M9", 162.160, 218.160],
  ["M9", 212.160, 12.160],
  ["M9", 212.160, 6.160],
  ["M9", 212.160, 18.160],
  ["M9", 212.160, 62.160],
  ["M9", 212.160, 56.160],
  ["M9", 212.160, 68.160],
  ["M9", 212.160, 112.160],
  ["M9", 212.160, 106.160],
  ["M9", 212.160, 118.160],
  ["M9", 212.160, 162.160],
  ["M9", 212.160, 156.160],
  ["M9", 212.160, 168.160],
  ["M9", 212.160, 212.160],
  ["M9", 212.160, 206.160],
  ["M9", 212.160, 218.160],
  ["M9", 262.160, 12.160],
  ["M9", 262.160, 6.160],
  ["M9", 262.160, 18.160],
  ["M9", 262.160, 62.160],
  ["M9", 262.160, 56.160],
  ["M9", 262.160, 68.160],
  ["M9", 262.160, 112.160],
  ["M9", 262.160, 106.160],
  ["M9", 262.160, 118.160],
  ["M9", 262.160, 162.160],
  ["M9", 262.160, 156.160],
  ["M9", 262.160, 168.160],
  ["M9", 262.160, 212.160],
  ["M9", 262.160, 206.160],
  ["M9", 262.160, 218.160],
  ["M9", 312.160, 12.160],
  ["M9", 312.160, 6.160],
  ["M9", 312.160, 18.160],
  ["M9", 312.160, 62.160],
  ["M9", 312.160, 56.160],
  ["M9", 312.160, 68.160],
  ["M9", 312.160, 112.160],
  ["M9", 312.160, 106.160],
  ["M9", 312.160, 118.160],
  ["M9", 312.160, 162.160],
  ["M9", 312.160, 156.160],
  ["M9", 312.160, 168.160],
  ["M9", 312.160, 212.160],
  ["M9", 312.160, 206.160],
  ["M9", 312.160, 218.160],
  ["M9", 362.160, 12.160],
  ["M9", 362.160, 6.160],
  ["M9", 362.160, 18.160],
  ["M9", 362.160, 62.160],
  ["M9", 362.160, 56.160],
  ["M9", 362.160, 68.160],
  ["M9", 362.160, 112.160],
  ["M9", 362.160, 106.160],
  ["M9", 362.160, 118.160],
  ["M9", 362.160, 162.160],
  ["M9", 362.160, 156.160],
  ["M9", 362.160, 168.160],
  ["M9", 362.160, 212.160],
  ["M9", 362.160, 206.160],
  ["M9", 362.160, 218.160],
  ["M9", 412.160, 12.160],
  ["M9", 412.160, 6.160],
  ["M9", 412.160, 18.160],
  ["M9", 412.160, 62.160],
  ["M9", 412.160, 56.160],
  ["M9", 412.160, 68.160],
  ["M9", 412.160, 112.160],
  ["M9", 412.160, 106.160],
  ["M9", 412.160, 118.160],
  ["M9", 412.160, 162.160],
  ["M9", 412.160, 156.160],
  ["M9", 412.160, 168.160],
  ["M9", 412.160, 212.160],
  ["M9", 412.160, 206.160],
  ["M9", 412.160, 218.160],
  ["M9", 462.160, 12.160],
  ["M9", 462.160, 6.160],
  ["M9", 462.160, 18.160],
  ["M9", 462.160, 62.160],
  ["M9", 462.160, 56.160],
  ["M9", 462.160, 68.160],
  ["M9", 462.160, 112.160],
  ["M9", 462.160, 106.160],
  ["M9", 462.160, 118.160],
  ["M9", 462.160, 162.160],
  ["M9", 462.160, 156.160],
  ["M9", 462.160, 168.160],
  ["M9", 462.160, 212.160],
  ["M9", 462.160, 206.160],
  ["M9", 462.160, 218.160],
  ["M9", 512.160, 12.160],
  ["M9", 512.160, 6.160],
  ["M9", 512.160, 18.160],
  ["M9", 512.160, 62.160],
  ["M9", 512.160, 56.160],
  ["M9", 512.160, 68.160],
  ["M9", 512.160, 112.160],
  ["M9", 512.160, 106.160],
  ["M9", 512.160, 118.160],
  ["M9", 512.160, 162.160],
  ["M9", 512.160, 156.160],
  ["M9", 512.160, 168.160],
  ["M9", 512.160, 212.160],
  ["M9", 512.160, 206.160],
  ["M9", 512.160, 218.160],
  ["M9", 562.160, 12.160],
  ["M9", 562.160, 6.160],
  ["M9", 562.160, 18.160],
  ["M9", 562.160, 62.160],
  ["M9", 562.160, 56.160],
  ["M9", 562.160, 68.160],
  ["M9", 562.160, 112.160],
  ["M9", 562.160, 106.160],
  ["M9", 562.160, 118.160],
  ["M9", 562.160, 162.160],
  ["M9", 562.160, 156.160],
  ["M9", 562.160, 168.160],
  ["M9", 562.160, 212.160],
  ["M9", 562.160, 206.160],
  ["M9", 562.160, 218.160],
  ["M9", 612.160, 12.160],
  ["M9", 612.160, 6.160],
  ["M9", 612.160, 18.160],
  ["M9", 612.160, 62.160],
  ["M9", 612.160, 56.160],
  ["M9", 612.160, 68.160],
  ["M9", 612.160, 112.160],
  ["M9", 612.160, 106.160],
  ["M9", 612.160, 118.160],
  ["M9", 612.160, 162.160],
  ["M9", 612.160, 156.160],
  ["M9", 612.160, 168.160],
  ["M9", 612.160, 212.160],
  ["M9", 612.160, 206.160],
  ["M9", 612.160, 218.160],
  ["M9", 662.160, 12.160],
  ["M9", 662.160, 6.160],
  ["M9", 662.160, 18.160],
  ["M9", 662.160, 62.160],
  ["M9", 662.160, 56.160],
  ["M9", 662.160, 68.160],
  ["M9", 662.160, 112.160],
  ["M9", 662.160, 106.160],
  ["M9", 662.160, 118.160],
  ["M9", 662.160, 162.160],
  ["M9", 662.160, 156.160],
  ["M9", 662.160, 168.160],
  ["M9", 662.160, 212.160],
  ["M9", 662.160, 206.160],
  ["M9", 662.160, 218.160],
  ["M9", 712.160, 12.160],
  ["M9", 712.160, 6.160],
  ["M9", 712.160, 18.160],
  ["M9", 712.160, 62.160],
  ["M9", 712.160, 56.160],
  ["M9", 712.160, 68.160],
  ["M9", 712.160, 112.160],
  ["M9", 712.160, 106.160],
  ["M9", 712.160, 118.160],
  ["M9", 712.160, 162.160],
  ["M9", 712.160, 156.160],
  ["M9", 712.160, 168.160],
  ["M9", 712.160, 212.160],
  ["M9", 712.160, 206.160],
  ["M9", 712.160, 218.160],
  ["M9", 762.160, 12.160],
  ["M9", 762.160, 6.160],
  ["M9", 762.160, 18.160],
  ["M9", 762.160, 62.160],
  ["M9", 762.160, 56.160],
  ["M9", 762.160, 68.160],
  ["M9", 762.160, 112.160],
  ["M9", 762.160, 106.160],
  ["M9", 762.160, 118.160],
  ["M9", 762.160, 162.160],
  ["M9", 762.160, 156.160],
  ["M9", 762.160, 168.160],
  ["M9", 762.160, 212.160],
  ["M9", 762.160, 206.160],
  ["M9", 762.160, 218.160],
  ["M9", 812.160, 12.160],
  ["M9", 812.160, 6.160],
  ["M9", 812.160, 18.160],
  ["M9", 812.160, 62.160],
  ["M9", 812.160, 56.160],
  ["M9", 812.160, 68.160],
  ["M9", 812.160, 112.160],
  ["M9", 812.160, 106.160],
  ["M9", 812.160, 118.160],
  ["M9", 812.160, 162.160],
  ["M9", 812.160, 156.160],
  ["M9", 812.160, 168.160],
  ["M9", 812.160, 212.160],
  ["M9", 812.160, 206.160],
  ["M9", 812.160, 218.160],
  ["M9", 862.160, 12.160],
  ["M9", 862.160, 6.160],
  ["M9", 862.160, 18.160],
  ["M9", 862.160, 62.160],
  ["M9", 862.160, 56.160],
  ["M9", 862.160, 68.160],
  ["M9", 862.160, 112.160],
  ["M9", 862.160, 106.160],
  ["M9", 862.160, 118.160],
  ["M9", 862.160, 162.160],
  ["M9", 862.160, 156.160],
  ["M9", 862.160, 168.160],
  ["M9", 862.160, 212.160],
  ["M9", 862.160, 206.160],
  ["M9", 862.160, 218.160],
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
