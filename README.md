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

The figures below come from commit COMMIT_PLACEHOLDER. The RTL, the reference
model, the testbench, the constraints of every mode and both levels through
placement are closed. Clock trees, routing, GDS and the sign-off of both
levels are open, so the block is not signed off. Every miss stands in
signoff/pending with its figure.

The table gives each target of the specification against its measured
figure and the run that gave it. Slack is at the slow corner with 5% derates
and the clock uncertainties, before the clock tree; runs are recorded in
runs/.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +7.6 ps, swa_top -1.1 ps (placed, ideal clocks) | R03 | open until routed sign-off |
| Fabric clock | 400 MHz | hclk paths +238 ps or more (placed) | R03 | open until routed sign-off |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window (RTL) | bench, +test=latency | closed on RTL |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | bench, +test=workload | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | bench, +test=sparse | closed on RTL |
| Partition size | about 26,000 cells | 31,209 logic cells at TILE_ROWS 6 | R01 | measured, 20% over |
| Top size | about 16,000 cells of its own | 7,932 logic cells | R03 | measured |
| Partition outline | 1:2 at 53% | core 96.3 x 192.2 um, 51.9% predicted routed, 48.4% placed | R02 | routed figure open |
| Top outline | about 4:1, channels at most 12 um | 891.2 x 220.3 um (4.05:1), channels 11.7 um | R03 | closed at placement |
| SLVT share | at most 32% per level | swa_part 0.0%, swa_top 0.3% (placed) | R03 | open until routed |
| Hold buffers | under 8% of cell area | not measured on a final database | | open |
| Static IR | at most 3% at 1.25x power | not run | | open |
| Scan | 8 balanced chains per level | swa_part 8 chains of 1,094 to 1,095 flops; top not stitched | flow stage 3_4_stitch | open at the top |
| Mutants | 26 of 30 and 14 of 20 caught | swa_top 27/30 and 19/20, swa_part 29/30 and 17/20 | CI, signoff mutants | closed |
| Coverage | 90% of lines and branches | swa_top 99.7% and 98.3%, swa_part 99.9% and 97.9% | CI, signoff coverage | closed on RTL |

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
