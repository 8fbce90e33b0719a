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
# run's power. The bumps form an array at 50 um pitch in x and y
# with VDD and VSS taking turns from site to site, 18 x 4 sites over the
# die. Each bump is a pad about 16 um across between a VDD and a VSS strap,
# and feeds three points along each M9 strap of its rail under it. The
# points below were written by flow/bumps.py from the top's grid.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
sources.VDD = [
  ["M9", 18.410, 29.160],
  ["M9", 18.410, 35.160],
  ["M9", 18.410, 41.160],
  ["M9", 24.660, 29.160],
  ["M9", 24.660, 35.160],
  ["M9", 24.660, 41.160],
  ["M9", 18.410, 129.160],
  ["M9", 18.410, 135.160],
  ["M9", 18.410, 141.160],
  ["M9", 24.660, 129.160],
  ["M9", 24.660, 135.160],
  ["M9", 24.660, 141.160],
  ["M9", 68.410, 79.160],
  ["M9", 68.410, 85.160],
  ["M9", 68.410, 91.160],
  ["M9", 74.660, 79.160],
  ["M9", 74.660, 85.160],
  ["M9", 74.660, 91.160],
  ["M9", 68.410, 179.160],
  ["M9", 68.410, 185.160],
  ["M9", 68.410, 191.160],
  ["M9", 74.660, 179.160],
  ["M9", 74.660, 185.160],
  ["M9", 74.660, 191.160],
  ["M9", 118.410, 29.160],
  ["M9", 118.410, 35.160],
  ["M9", 118.410, 41.160],
  ["M9", 124.660, 29.160],
  ["M9", 124.660, 35.160],
  ["M9", 124.660, 41.160],
  ["M9", 118.410, 129.160],
  ["M9", 118.410, 135.160],
  ["M9", 118.410, 141.160],
  ["M9", 124.660, 129.160],
  ["M9", 124.660, 135.160],
  ["M9", 124.660, 141.160],
  ["M9", 168.410, 79.160],
  ["M9", 168.410, 85.160],
  ["M9", 168.410, 91.160],
  ["M9", 174.660, 79.160],
  ["M9", 174.660, 85.160],
  ["M9", 174.660, 91.160],
  ["M9", 168.410, 179.160],
  ["M9", 168.410, 185.160],
  ["M9", 168.410, 191.160],
  ["M9", 174.660, 179.160],
  ["M9", 174.660, 185.160],
  ["M9", 174.660, 191.160],
  ["M9", 218.410, 29.160],
  ["M9", 218.410, 35.160],
  ["M9", 218.410, 41.160],
  ["M9", 224.660, 29.160],
  ["M9", 224.660, 35.160],
  ["M9", 224.660, 41.160],
  ["M9", 218.410, 129.160],
  ["M9", 218.410, 135.160],
  ["M9", 218.410, 141.160],
  ["M9", 224.660, 129.160],
  ["M9", 224.660, 135.160],
  ["M9", 224.660, 141.160],
  ["M9", 268.410, 79.160],
  ["M9", 268.410, 85.160],
  ["M9", 268.410, 91.160],
  ["M9", 274.660, 79.160],
  ["M9", 274.660, 85.160],
  ["M9", 274.660, 91.160],
  ["M9", 268.410, 179.160],
  ["M9", 268.410, 185.160],
  ["M9", 268.410, 191.160],
  ["M9", 274.660, 179.160],
  ["M9", 274.660, 185.160],
  ["M9", 274.660, 191.160],
  ["M9", 318.410, 29.160],
  ["M9", 318.410, 35.160],
  ["M9", 318.410, 41.160],
  ["M9", 324.660, 29.160],
  ["M9", 324.660, 35.160],
  ["M9", 324.660, 41.160],
  ["M9", 318.410, 129.160],
  ["M9", 318.410, 135.160],
  ["M9", 318.410, 141.160],
  ["M9", 324.660, 129.160],
  ["M9", 324.660, 135.160],
  ["M9", 324.660, 141.160],
  ["M9", 368.410, 79.160],
  ["M9", 368.410, 85.160],
  ["M9", 368.410, 91.160],
  ["M9", 374.660, 79.160],
  ["M9", 374.660, 85.160],
  ["M9", 374.660, 91.160],
  ["M9", 368.410, 179.160],
  ["M9", 368.410, 185.160],
  ["M9", 368.410, 191.160],
  ["M9", 374.660, 179.160],
  ["M9", 374.660, 185.160],
  ["M9", 374.660, 191.160],
  ["M9", 418.410, 29.160],
  ["M9", 418.410, 35.160],
  ["M9", 418.410, 41.160],
  ["M9", 424.660, 29.160],
  ["M9", 424.660, 35.160],
  ["M9", 424.660, 41.160],
  ["M9", 418.410, 129.160],
  ["M9", 418.410, 135.160],
  ["M9", 418.410, 141.160],
  ["M9", 424.660, 129.160],
  ["M9", 424.660, 135.160],
  ["M9", 424.660, 141.160],
  ["M9", 468.410, 79.160],
  ["M9", 468.410, 85.160],
  ["M9", 468.410, 91.160],
  ["M9", 474.660, 79.160],
  ["M9", 474.660, 85.160],
  ["M9", 474.660, 91.160],
  ["M9", 468.410, 179.160],
  ["M9", 468.410, 185.160],
  ["M9", 468.410, 191.160],
  ["M9", 474.660, 179.160],
  ["M9", 474.660, 185.160],
  ["M9", 474.660, 191.160],
  ["M9", 518.410, 29.160],
  ["M9", 518.410, 35.160],
  ["M9", 518.410, 41.160],
  ["M9", 524.660, 29.160],
  ["M9", 524.660, 35.160],
  ["M9", 524.660, 41.160],
  ["M9", 518.410, 129.160],
  ["M9", 518.410, 135.160],
  ["M9", 518.410, 141.160],
  ["M9", 524.660, 129.160],
  ["M9", 524.660, 135.160],
  ["M9", 524.660, 141.160],
  ["M9", 568.410, 79.160],
  ["M9", 568.410, 85.160],
  ["M9", 568.410, 91.160],
  ["M9", 574.660, 79.160],
  ["M9", 574.660, 85.160],
  ["M9", 574.660, 91.160],
  ["M9", 568.410, 179.160],
  ["M9", 568.410, 185.160],
  ["M9", 568.410, 191.160],
  ["M9", 574.660, 179.160],
  ["M9", 574.660, 185.160],
  ["M9", 574.660, 191.160],
  ["M9", 618.410, 29.160],
  ["M9", 618.410, 35.160],
  ["M9", 618.410, 41.160],
  ["M9", 624.660, 29.160],
  ["M9", 624.660, 35.160],
  ["M9", 624.660, 41.160],
  ["M9", 618.410, 129.160],
  ["M9", 618.410, 135.160],
  ["M9", 618.410, 141.160],
  ["M9", 624.660, 129.160],
  ["M9", 624.660, 135.160],
  ["M9", 624.660, 141.160],
  ["M9", 668.410, 79.160],
  ["M9", 668.410, 85.160],
  ["M9", 668.410, 91.160],
  ["M9", 674.660, 79.160],
  ["M9", 674.660, 85.160],
  ["M9", 674.660, 91.160],
  ["M9", 668.410, 179.160],
  ["M9", 668.410, 185.160],
  ["M9", 668.410, 191.160],
  ["M9", 674.660, 179.160],
  ["M9", 674.660, 185.160],
  ["M9", 674.660, 191.160],
  ["M9", 718.410, 29.160],
  ["M9", 718.410, 35.160],
  ["M9", 718.410, 41.160],
  ["M9", 724.660, 29.160],
  ["M9", 724.660, 35.160],
  ["M9", 724.660, 41.160],
  ["M9", 718.410, 129.160],
  ["M9", 718.410, 135.160],
  ["M9", 718.410, 141.160],
  ["M9", 724.660, 129.160],
  ["M9", 724.660, 135.160],
  ["M9", 724.660, 141.160],
  ["M9", 768.410, 79.160],
  ["M9", 768.410, 85.160],
  ["M9", 768.410, 91.160],
  ["M9", 774.660, 79.160],
  ["M9", 774.660, 85.160],
  ["M9", 774.660, 91.160],
  ["M9", 768.410, 179.160],
  ["M9", 768.410, 185.160],
  ["M9", 768.410, 191.160],
  ["M9", 774.660, 179.160],
  ["M9", 774.660, 185.160],
  ["M9", 774.660, 191.160],
  ["M9", 818.410, 29.160],
  ["M9", 818.410, 35.160],
  ["M9", 818.410, 41.160],
  ["M9", 824.660, 29.160],
  ["M9", 824.660, 35.160],
  ["M9", 824.660, 41.160],
  ["M9", 818.410, 129.160],
  ["M9", 818.410, 135.160],
  ["M9", 818.410, 141.160],
  ["M9", 824.660, 129.160],
  ["M9", 824.660, 135.160],
  ["M9", 824.660, 141.160],
  ["M9", 868.410, 79.160],
  ["M9", 868.410, 85.160],
  ["M9", 868.410, 91.160],
  ["M9", 874.660, 79.160],
  ["M9", 874.660, 85.160],
  ["M9", 874.660, 91.160],
  ["M9", 868.410, 179.160],
  ["M9", 868.410, 185.160],
  ["M9", 868.410, 191.160],
  ["M9", 874.660, 179.160],
  ["M9", 874.660, 185.160],
  ["M9", 874.660, 191.160],
]
sources.VSS = [
  ["M9", 15.285, 79.160],
  ["M9", 15.285, 85.160],
  ["M9", 15.285, 91.160],
  ["M9", 21.535, 79.160],
  ["M9", 21.535, 85.160],
  ["M9", 21.535, 91.160],
  ["M9", 15.285, 179.160],
  ["M9", 15.285, 185.160],
  ["M9", 15.285, 191.160],
  ["M9", 21.535, 179.160],
  ["M9", 21.535, 185.160],
  ["M9", 21.535, 191.160],
  ["M9", 65.285, 29.160],
  ["M9", 65.285, 35.160],
  ["M9", 65.285, 41.160],
  ["M9", 71.535, 29.160],
  ["M9", 71.535, 35.160],
  ["M9", 71.535, 41.160],
  ["M9", 65.285, 129.160],
  ["M9", 65.285, 135.160],
  ["M9", 65.285, 141.160],
  ["M9", 71.535, 129.160],
  ["M9", 71.535, 135.160],
  ["M9", 71.535, 141.160],
  ["M9", 115.285, 79.160],
  ["M9", 115.285, 85.160],
  ["M9", 115.285, 91.160],
  ["M9", 121.535, 79.160],
  ["M9", 121.535, 85.160],
  ["M9", 121.535, 91.160],
  ["M9", 115.285, 179.160],
  ["M9", 115.285, 185.160],
  ["M9", 115.285, 191.160],
  ["M9", 121.535, 179.160],
  ["M9", 121.535, 185.160],
  ["M9", 121.535, 191.160],
  ["M9", 165.285, 29.160],
  ["M9", 165.285, 35.160],
  ["M9", 165.285, 41.160],
  ["M9", 171.535, 29.160],
  ["M9", 171.535, 35.160],
  ["M9", 171.535, 41.160],
  ["M9", 165.285, 129.160],
  ["M9", 165.285, 135.160],
  ["M9", 165.285, 141.160],
  ["M9", 171.535, 129.160],
  ["M9", 171.535, 135.160],
  ["M9", 171.535, 141.160],
  ["M9", 215.285, 79.160],
  ["M9", 215.285, 85.160],
  ["M9", 215.285, 91.160],
  ["M9", 221.535, 79.160],
  ["M9", 221.535, 85.160],
  ["M9", 221.535, 91.160],
  ["M9", 215.285, 179.160],
  ["M9", 215.285, 185.160],
  ["M9", 215.285, 191.160],
  ["M9", 221.535, 179.160],
  ["M9", 221.535, 185.160],
  ["M9", 221.535, 191.160],
  ["M9", 265.285, 29.160],
  ["M9", 265.285, 35.160],
  ["M9", 265.285, 41.160],
  ["M9", 271.535, 29.160],
  ["M9", 271.535, 35.160],
  ["M9", 271.535, 41.160],
  ["M9", 265.285, 129.160],
  ["M9", 265.285, 135.160],
  ["M9", 265.285, 141.160],
  ["M9", 271.535, 129.160],
  ["M9", 271.535, 135.160],
  ["M9", 271.535, 141.160],
  ["M9", 315.285, 79.160],
  ["M9", 315.285, 85.160],
  ["M9", 315.285, 91.160],
  ["M9", 321.535, 79.160],
  ["M9", 321.535, 85.160],
  ["M9", 321.535, 91.160],
  ["M9", 315.285, 179.160],
  ["M9", 315.285, 185.160],
  ["M9", 315.285, 191.160],
  ["M9", 321.535, 179.160],
  ["M9", 321.535, 185.160],
  ["M9", 321.535, 191.160],
  ["M9", 365.285, 29.160],
  ["M9", 365.285, 35.160],
  ["M9", 365.285, 41.160],
  ["M9", 371.535, 29.160],
  ["M9", 371.535, 35.160],
  ["M9", 371.535, 41.160],
  ["M9", 365.285, 129.160],
  ["M9", 365.285, 135.160],
  ["M9", 365.285, 141.160],
  ["M9", 371.535, 129.160],
  ["M9", 371.535, 135.160],
  ["M9", 371.535, 141.160],
  ["M9", 415.285, 79.160],
  ["M9", 415.285, 85.160],
  ["M9", 415.285, 91.160],
  ["M9", 421.535, 79.160],
  ["M9", 421.535, 85.160],
  ["M9", 421.535, 91.160],
  ["M9", 415.285, 179.160],
  ["M9", 415.285, 185.160],
  ["M9", 415.285, 191.160],
  ["M9", 421.535, 179.160],
  ["M9", 421.535, 185.160],
  ["M9", 421.535, 191.160],
  ["M9", 465.285, 29.160],
  ["M9", 465.285, 35.160],
  ["M9", 465.285, 41.160],
  ["M9", 471.535, 29.160],
  ["M9", 471.535, 35.160],
  ["M9", 471.535, 41.160],
  ["M9", 465.285, 129.160],
  ["M9", 465.285, 135.160],
  ["M9", 465.285, 141.160],
  ["M9", 471.535, 129.160],
  ["M9", 471.535, 135.160],
  ["M9", 471.535, 141.160],
  ["M9", 515.285, 79.160],
  ["M9", 515.285, 85.160],
  ["M9", 515.285, 91.160],
  ["M9", 521.535, 79.160],
  ["M9", 521.535, 85.160],
  ["M9", 521.535, 91.160],
  ["M9", 515.285, 179.160],
  ["M9", 515.285, 185.160],
  ["M9", 515.285, 191.160],
  ["M9", 521.535, 179.160],
  ["M9", 521.535, 185.160],
  ["M9", 521.535, 191.160],
  ["M9", 565.285, 29.160],
  ["M9", 565.285, 35.160],
  ["M9", 565.285, 41.160],
  ["M9", 571.535, 29.160],
  ["M9", 571.535, 35.160],
  ["M9", 571.535, 41.160],
  ["M9", 565.285, 129.160],
  ["M9", 565.285, 135.160],
  ["M9", 565.285, 141.160],
  ["M9", 571.535, 129.160],
  ["M9", 571.535, 135.160],
  ["M9", 571.535, 141.160],
  ["M9", 615.285, 79.160],
  ["M9", 615.285, 85.160],
  ["M9", 615.285, 91.160],
  ["M9", 621.535, 79.160],
  ["M9", 621.535, 85.160],
  ["M9", 621.535, 91.160],
  ["M9", 615.285, 179.160],
  ["M9", 615.285, 185.160],
  ["M9", 615.285, 191.160],
  ["M9", 621.535, 179.160],
  ["M9", 621.535, 185.160],
  ["M9", 621.535, 191.160],
  ["M9", 665.285, 29.160],
  ["M9", 665.285, 35.160],
  ["M9", 665.285, 41.160],
  ["M9", 671.535, 29.160],
  ["M9", 671.535, 35.160],
  ["M9", 671.535, 41.160],
  ["M9", 665.285, 129.160],
  ["M9", 665.285, 135.160],
  ["M9", 665.285, 141.160],
  ["M9", 671.535, 129.160],
  ["M9", 671.535, 135.160],
  ["M9", 671.535, 141.160],
  ["M9", 715.285, 79.160],
  ["M9", 715.285, 85.160],
  ["M9", 715.285, 91.160],
  ["M9", 721.535, 79.160],
  ["M9", 721.535, 85.160],
  ["M9", 721.535, 91.160],
  ["M9", 715.285, 179.160],
  ["M9", 715.285, 185.160],
  ["M9", 715.285, 191.160],
  ["M9", 721.535, 179.160],
  ["M9", 721.535, 185.160],
  ["M9", 721.535, 191.160],
  ["M9", 765.285, 29.160],
  ["M9", 765.285, 35.160],
  ["M9", 765.285, 41.160],
  ["M9", 771.535, 29.160],
  ["M9", 771.535, 35.160],
  ["M9", 771.535, 41.160],
  ["M9", 765.285, 129.160],
  ["M9", 765.285, 135.160],
  ["M9", 765.285, 141.160],
  ["M9", 771.535, 129.160],
  ["M9", 771.535, 135.160],
  ["M9", 771.535, 141.160],
  ["M9", 815.285, 79.160],
  ["M9", 815.285, 85.160],
  ["M9", 815.285, 91.160],
  ["M9", 821.535, 79.160],
  ["M9", 821.535, 85.160],
  ["M9", 821.535, 91.160],
  ["M9", 815.285, 179.160],
  ["M9", 815.285, 185.160],
  ["M9", 815.285, 191.160],
  ["M9", 821.535, 179.160],
  ["M9", 821.535, 185.160],
  ["M9", 821.535, 191.160],
  ["M9", 865.285, 29.160],
  ["M9", 865.285, 35.160],
  ["M9", 865.285, 41.160],
  ["M9", 871.535, 29.160],
  ["M9", 871.535, 35.160],
  ["M9", 871.535, 41.160],
  ["M9", 865.285, 129.160],
  ["M9", 865.285, 135.160],
  ["M9", 865.285, 141.160],
  ["M9", 871.535, 129.160],
  ["M9", 871.535, 135.160],
  ["M9", 871.535, 141.160],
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
