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

![Routed partition: macro columns west and east, loader at the north, window engine between the macro pins, compactor across the south (run R12)](doc/images/swa_part_units.png)

## Status

The figures below come from commit d72ac18 (run R12), except where a row
names another run; runs/index.rst gives the commit of each run. RTL freeze
was declared at commit 041cde4; the one RTL change since, at d1b4255 (the
core reset asserted asynchronously through its distribution registers,
in_ready and out_valid cleared without a clock edge), gives its reason in
its commit message.

The partition is signed off. `signoff run signoff/swa_part.toml` printed
SIGNOFF PASS (28 checks passed, the rest not applicable) on the layout of
run R12, with the boundary budgets of the new port-register arrival plan.
The top level is routed to GDS with no global-route overflow, but is not
signed off: its sign-off run of R12 (DRC, coverage and mutants left out)
printed SIGNOFF FAIL, with grid and ir failing on one cause (the cells of
the new scan_en tree stand on no supply net, since global_connect skips
dont_touch cells; the script is mended and not yet rebuilt) and slack,
clocks and electrical open. The top's gate-level runs now take each
partition as its final netlist and pass all twelve runs on both netlists.
Every open item stands in signoff/pending with its figure and cause. In
short: setup misses at the top come from test_mode and scan_en timed at
the port budget (bounded to half a shift period in the SDC since, not yet
re-run) and one out_valid register (-89 ps); hold misses by up to 38 ps at
FF on the status crossing's synchroniser in shift and capture and by
12.5 ps on 24 in_data bits in func; rst_n's removal at the core reset
synchroniser misses by 117 ps in test modes; the hclk multiplexer's
select and one scan_en driver are slow; the top's hold buffers take 9.0%
of its cell area. The project's flat timing of the top with its eight
partition netlists (checks/flat_timing.tcl) now finds every partition
input net with its inner wire, and fails on R12: setup -352.8 ps at SS in
func on lane 0's tag registers into u_part0, hold +0.8 ps at FF in func,
-102.6 ps in shift on in_data and -43.7 ps in capture on rst_n's removal.
A clean `make signoff` has not been run yet.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +0.2 ps; swa_top -547 ps (test_mode to the group gates, bound since), -89 ps on out_valid[7] | R12 | closed in the partition, open at the top |
| Hold at FF, func | 10 ps uncertainty | swa_part +0.5 ps; swa_top -12.5 ps on 24 in_data bits | R12 | closed in the partition, open at the top |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +0.5 ps at FF; swa_top -38 ps at FF on the status synchroniser, removal -117 ps at SS on rst_n | R12 | closed in the partition, open at the top |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL, and on the final netlists of both levels together (top gatesim with the partitions' netlists) | R12 | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | bench, +test=workload | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | bench, +test=sparse | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block | R12 | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6 | R12 | measured, 20% over |
| Top size | about 16,000 cells of its own | 7,914 logic cells | R12 | measured |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | R12 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | 891.2 x 220.3 um (4.05:1), channels 11.66 um, die 196,353 um2 | R12 | closed |
| Port register skew | within 50 ps of the mean | swa_part 34.5 ps; swa_top 68 ps at SS (one sequencer register; the port strips within -39 to +48 ps) | R12 | closed in the partition, open at the top |
| Clock-pin slew | at most 60 ps at TT | swa_part 51.7 ps; swa_top 136 ps on 87 pins | R12 | closed in the partition, open at the top |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part 0.233% at 36.8 mW; swa_top not counted in R12 (R11: 2.07% VDD, 4.81% VSS) | R12, R11 | closed in the partition, open at the top |
| Static IR, scan shift | as above | swa_part 0.034% at 9.6 mW with the idle SRAM figure; the top's shift workload runs (3.6 mW of its own cells), its IR is not counted | R12 | closed in the partition, open at the top |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.74% (checks/vt_mix.py) | R12 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.75%; swa_top 9.01% (checks/hold_buffers.py) | R12 | open at the top |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,051 bits and 878,828 group clock checks | R12 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 29/30 and 19/20 | R12 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9% | R12 | closed |

The partition picture above is drawn by flow/unit_picture.py from the
routed database, each unit's cells in its own colour.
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

`make signoff` rebuilds both levels from a clean checkout to GDS, the ECO
stage of each level included, then runs flow/signoff.sh: the sign-off command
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
partitions, reads each level's SPEF and the mode's SDC, one corner a
session, and fails on negative setup slack at the slow corner or hold slack
at the fast corner in func, shift and capture, on any loaded net without
wire and on any load that its driver's extracted network does not reach (it
is shown failing with one partition's SPEF missing or cut).

The testbench's shift run (+test=shift) holds the core idle in test mode
and shifts random data into all eight scan chains for 1,200 shifts at the
tester's 2.5 ns clock. signoff/swa_part_shift.toml and
signoff/swa_top_shift.toml, written by flow/shift_configs.py, take it as
the workload for power and static IR in shift.

The flow repairs hold with its own SDC, in which the host registers run on
hclk alone and scan_en is free, so the top's ECO stage (flow/eco_top.tcl)
judges hold and removal with the sign-off SDC of each mode, func, shift
and capture, one mode and corner a session. It takes the flow's hold cells
off the worst paths of setup misses, mends every endpoint under 8 ps with
delay cells beside its pin under a setup guard in all modes, routes the
block again, and in a second round repairs setup in the func view and
mends what is left. The partition's ECO (flow/eco.tcl) mends slew, late
port registers and hold after its reroute.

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
