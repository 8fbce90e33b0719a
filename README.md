# Catamarca-SWA: sparse activation window assembler

The sparse activation window assembler feeds one matrix cluster of a vision
inference accelerator. It takes activations on a 576-bit valid/ready stream,
stores them as tiles, rebuilds 3x3 windows at stride 1 or 2, and sends the
nonzeros of each window with their channel and tap on a credit stream to the
abutting multiply-array slice. It is built in ASAP7 at 1.0 GHz from one
hardened partition (swa_part, seven SRAM macros) placed eight times and a top
level (swa_top) with an AHB-Lite register file, staggered-clock scan and
memory BIST. doc/specification.rst is the datasheet and doc/interface.rst the
port and register reference. The testbench carries its own scoreboard,
written from the specification; its geometry run first checks that
scoreboard against the reference model's vectors in tests/cases.

![Placed top level: eight partitions in one row](doc/images/swa_top_placed.png)

## Status

Each figure below names its run. runs/index.rst gives the commit of each
run, and the bench, coverage and mutant figures come from CI at commit
adb17ad. The specification, the RTL, the reference model, the testbench,
the constraints of every mode and both levels through placement are closed.
The partition is routed to GDS with its hand-off views and fails sign-off
of timing and layout only on port-register skew and five slew pins, both
listed in signoff/pending. The top is scanned and has a first clock tree
and global route with setup and hold misses, and is not routed. Gate-level
runs, equivalence, crossings, DRC and LVS have not been run, and RTL freeze
has not been declared, so the block is not signed off.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is at the slow
corner with 5% derates and the clock uncertainties.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +21.7 ps routed (sign-off); swa_top -1.1 ps placed, -230 ps after its first tree | R06, R03, R07 | closed in the partition, open at the top |
| Hold at FF | 10 ps uncertainty | swa_part +1.8 ps routed (sign-off); swa_top -104.6 ps after its first tree | R06, R07 | open at the top |
| Fabric clock | 400 MHz | hclk paths +238 ps or more (placed) | R03 | open until routed sign-off |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window (RTL) | bench, +test=latency | closed on RTL |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | bench, +test=workload | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | bench, +test=sparse | closed on RTL |
| Partition size | about 26,000 cells | 31,209 logic cells at TILE_ROWS 6 | R01 | measured, 20% over |
| Top size | about 16,000 cells of its own | 7,932 logic cells | R03 | measured |
| Partition outline | 1:2 at 53% | core 96.3 x 192.2 um, 51.5% routed | R06 | closed |
| Top outline | about 4:1, channels at most 12 um | 891.2 x 220.3 um (4.05:1), channels 11.7 um | R03 | closed at placement |
| Port register skew | within 50 ps of the mean | swa_part 51.5 ps at SS | R06 | open |
| Slew | Liberty limit 320 ps at SS | swa_part 5 pins, worst 333 ps | R06 | open |
| SLVT share | at most 32% per level | swa_part 0.0%, swa_top 0.3% (placed) | R03 | open until routed |
| Hold buffers | under 8% of cell area | swa_part 6.51%; swa_top 13.1% after its first tree | R06, R07 | open at the top |
| Static IR, partition share | 0.4% | swa_part 0.239% VDD, 0.177% VSS at 29.2 mW | R06 | closed for the dense workload; shift not run |
| Static IR, top share | 2.0% | not run | | open |
| Scan | 8 balanced chains per level | 8 block chains of 9,158 to 9,159 flops; shift simulation passes, 952,585 bits | R07 | closed on the tree netlist |
| Mutants | 26 of 30 and 14 of 20 caught | swa_top 27/30 and 19/20, swa_part 29/30 and 17/20 | CI | closed |
| Coverage | 90% of lines and branches | swa_top 99.7% and 98.3%, swa_part 99.9% and 97.9% | CI | closed on RTL |

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff` (it judges every result; only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang, Verilator and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Python scripts use the
standard library only.

The test command is `make ci`. It runs the lock comparison, the model's
self-checks, `signoff run --only lock,design,bench,coverage,mutants` on both
levels,
the partition flow through global placement with its checks (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
connected supplies, and the floorplan and scan targets in
flow/check_floorplan.py, which is also shown failing on a wrong settings
case), and `signoff run --early` on the placed partition and the
synthesized top.

Other targets:

| Command | Result |
|---|---|
| `make swa_part` | partition from RTL through the stages in flow/flow.mk |
| `make swa_top` | top level on the partition's abstract and timing models |
| `make LEVEL-STAGE` | one stage, e.g. `make swa_top-timing` |
| `make scan-sim` | scan shift simulation of all eight block chains on the netlists (`make scan-sim-bad` shows it failing on a wrong chain map) |
| `python3 model/swa_model.py CASE` | the reference model's vectors for a case |

Each stage saves its database under build/LEVEL/ and reruns only when the
content of its inputs changes. THREADS (default 8) pins the thread count,
so runs repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and the project's macro models |
| model/ | Python reference model and its case generator |
| tests/ | bench cases (generated, with their generator), bad-input cases, CI script |
| sdc/ | constraints by level and mode (func, shift, capture, flow) |
| flow/ | OpenROAD and Yosys stages, floorplan and scan scripts |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review, pictures |
| runs/ | table of runs and a record of each run that decided something |
