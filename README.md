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

Each figure below names its run, and runs/index.rst gives the commit of
each run. RTL freeze is declared at commit 041cde4, the last RTL change:
from there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

The partition is signed off. `signoff run signoff/swa_part.toml` printed
SIGNOFF PASS (28 checks passed, the rest not applicable) on the RTL of
commit 041cde4 with the layout of run R09. The top level is routed to GDS
with no router violation and a clean DRC, and passes equivalence, the RTL
check, crossings, levels, LVS and power (R11), but is not signed off:
`signoff run signoff/swa_top.toml` printed SIGNOFF FAIL with gatesim, ir,
slack, clocks and electrical failing, and each failing item stands in
signoff/pending with its figure and cause. In short: scan_en reaches the
partitions through a daisy chain of buffers (setup -3.49 ns at SS), the
shift and capture modes miss hold by up to 73 ps on the AHB-Lite inputs
and the chain hops between host and core registers, port registers sit up
to 78 ps from the mean, the static drop is 2.07% on VDD and 4.81% on VSS
against 2.0%, the hold buffers take 13.2% of the top's cell area, and the
top's gate-level runs stop on a partition assertion before reset reaches
the partitions. The project's flat timing of the top with all eight
partition netlists and their parasitics (checks/flat_timing.tcl, R11)
fails in every mode: setup -3.41 ns at SS on scan_en, hold -11.4 ps at FF
in func (out_entry[282] at its port), -100 ps in shift and -44 ps in
capture; it also reports 877 partition input nets that carry no wire of
their own inside the partition.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +21.8 ps; swa_top -3,486 ps on scan_en to u_part7, -73 ps on scan_out[4] | R09, R11 | closed in the partition, open at the top |
| Hold at FF, func | 10 ps uncertainty | swa_part +2.9 ps; swa_top -0.8 ps on 2 endpoints | R09, R11 | closed in the partition, open at the top |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +2.9 ps at FF; swa_top -73 ps at SS on hready to the register file | R09, R11 | closed in the partition, open at the top |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL; +test=latency also passes on the partition's final netlist (gatesim) | R09 | closed in the partition, top netlist open |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | bench, +test=workload | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | bench, +test=sparse | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the partition's final netlist | R09 | closed for the partition |
| Partition size | about 26,000 cells | 31,257 logic cells at TILE_ROWS 6 | R09 | measured, 20% over |
| Top size | about 16,000 cells of its own | 7,926 logic cells | R10 | measured |
| Partition outline | 1:2 at 53% | core 96.3 x 192.2 um, 51.8% routed | R09 | closed |
| Top outline | about 4:1, channels at most 12 um | 891.2 x 220.3 um (4.05:1), channels 11.66 um | R11 | closed |
| Port register skew | within 50 ps of the mean | swa_part 49.8 ps at SS; swa_top 78 ps at SS | R09, R11 | closed in the partition, open at the top |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part 0.239% at 36.5 mW; swa_top 2.07% VDD, 4.81% VSS at 304 mW | R09, R11 | closed in the partition, open at the top |
| Static IR, scan shift | as above | swa_part 0.07% VDD, 0.08% VSS; the top's shift workload stops on the partition assertion | R11 | closed in the partition, open at the top |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.58% (checks/vt_mix.py) | R09, R11 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.51%; swa_top 13.2% | R09, R11 | open at the top |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,158 to 9,159 flops; shift simulation on the final netlists passes, 952,585 bits and 879,308 group clock checks | R11 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 29/30 and 19/20 | R09 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9% | R09 | closed |

IR drop maps of both workloads are kept as pictures in doc/images
(ir_LEVEL_WORKLOAD_NET.png, drawn by flow/ir_map.py from the sign-off
voltage tables).

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff` (it judges every result; only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Python scripts use the
standard library only.

The test command is `make ci`. It runs the lock comparison, the model's
self-checks, a check that the shift-power configurations are current,
`signoff run --only lock,design,bench,coverage,mutants` on both levels,
the partition flow through global placement with its checks (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
connected supplies, and the floorplan and scan targets in
flow/check_floorplan.py, which is also shown failing on a wrong settings
case), `signoff run --early` on the placed partition and the synthesized
top, and the four-state check with its planted fault.

`make signoff` rebuilds both levels from a clean checkout to GDS, the
partition's ECO included, then runs flow/signoff.sh: the sign-off command
on both levels, the shift-power configurations, the project's own checks
and the scan shift simulation. The top's sign-off and shift runs are given
`-D part_model=build/signoff/swa_part/layout/final.v`, so that its
gate-level runs simulate each partition as its final netlist; without it
(as in CI, where no partition is built) the partition's RTL stands in. It
takes several hours and runs outside CI. It has not yet been run in one
piece from a clean checkout: its steps were run one by one in runs R09 to
R12.

Other targets:

| Command | Result |
|---|---|
| `make swa_part` | partition from RTL to GDS, hand-off views and pictures |
| `make swa_top` | top level to GDS on the partition's abstract and timing models |
| `make LEVEL-STAGE` | one stage, e.g. `make swa_top-cts` |
| `make scan-sim` | scan shift simulation of all eight block chains on the final netlists of both levels (`make scan-sim-bad` shows it failing on a wrong chain map) |
| `make xcheck` | four-state Icarus check that no control output of swa_top is unknown after reset (`make xcheck-bad` plants a missing reset and passes only when the check reports it) |
| `make checks` | the project's own layout checks, below (`make checks-bad` shows each failing on a bad case) |
| `make handoff` | gathers GDS, the partition's LEF and Liberty per corner, netlists, SPEF and SDC by mode, the scan tables and the IR maps into build/handoff with a manifest of sizes, SHA-256 and commit; fails on any missing input |
| `openroad -python -no_splash -exit flow/unit_picture.py DB PNG RUN` | the partition picture with its units in colour |
| `python3 flow/shift_configs.py` | writes signoff/*_shift.toml from the main configurations |
| `python3 model/swa_model.py CASE` | the reference model's vectors for a case |

The own checks in checks/ cover the targets that the sign-off command does
not measure. vt_mix.py gives the share of RVT, LVT and SLVT standard cells
(macros, fill, decap and taps left out) against the 32% SLVT limit.
hold_buffers.py sets the area of the hold repair's buffers against the
level's standard-cell area, under the 8% limit. outline.py checks the
partition's routed utilization (53% within 3 points), the core aspect
ratio of both levels and the top's channels of at most 12 um.
flat_timing.tcl links swa_top with the routed netlists of its eight
partitions, reads each level's SPEF and the mode's SDC, and fails on
negative setup slack at the slow corner or hold slack at the fast corner
in func, shift and capture, on any loaded net without wire and on any load
that its driver's extracted network does not reach (it is shown failing
with one partition's SPEF missing or cut).

The testbench's shift run (+test=shift) holds the core idle in test mode
and shifts random data into all eight scan chains for 1,200 shifts at the
tester's 2.5 ns clock. signoff/swa_part_shift.toml and
signoff/swa_top_shift.toml, written by flow/shift_configs.py, take it as
the workload for power and static IR in shift.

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
| flow/ | OpenROAD and Yosys stages, floorplan, scan, ECO, bump and IR map scripts |
| checks/ | the project's own layout and flat timing checks |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review, pictures |
| runs/ | table of runs and a record of each run that decided something |
