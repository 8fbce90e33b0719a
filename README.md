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

Neither the current commit nor release 1.0 has been through one clean
`make signoff`; the last one is run R15 (commit 8c783d2), whose top
failed. Since then each level was signed off in staged runs:

- The partition is signed off: `signoff run signoff/swa_part.toml`
  printed SIGNOFF PASS (28 passed) on run P16, the ECO stage of commit
  0cd7e66 on R15's routed partition. No input of the partition's stages
  has changed since.
- The top: run T20, on P16's partition, built at commits 505ba9b and
  d83448b (tree and route stages), df866fb (the new trim stage) and
  signed off with the configuration of 2e8f82e and the SDC of 2f42277:
  SIGNOFF PASS swa_top, 28 passed (DRC 0 on 414 windows), the
  partition's run passing under levels. Its figures are in runs/signoff.csv.

runs/index.rst gives the commit of each run, runs/t18_top_closure.rst the
record of T18 to T20 and runs/r15_clean_signoff.rst that of R15. RTL
freeze was declared at commit 041cde4; the one RTL change since, at
d1b4255 (the core reset asserted asynchronously through its distribution
registers, in_ready and out_valid cleared without a clock edge), gives its
reason in its commit message.

R15's top misses and what closed them (details in the T18 record):

- Slew up to 0.61 ns at SS on four 200 um runs along the core's west and
  east edges and one port run: test_mode's run to u_part0 now goes to its
  pin rather than the partition's origin; a net between the strips whose
  pins lie far from a channel crosses the row through a buffer in the
  nearest channel, where repeaters find sites; a far input takes a BUFx4f
  port buffer. T20: no pin over the limit.
- Setup in func at SS: scan_in into u_part7 (-126.8 ps) is bounded at 5
  ns in func, proven by checks/scan_in_select.py, and listed as a
  crossing in func with that proof; group gate 0's enable (-10.4 ps) gets
  a buffer beside the gate. T20: +5.0 ps at SS in func, no gating or crossing miss.
- clk port skew, 57.2 ps at SS: the tree stage moves leaves with a port
  register over 35 ps late or 40 ps early one delay buffer towards the
  mean, and a trim stage after the ECO swaps the delay buffers ahead of
  any leaf still over 45 ps late to a faster Vt, which moves it a few ps
  without a new route. T20: 42.3 ps at SS, 37.0 ps at TT and 34.7 ps at FF, none over.

Still open, in signoff/pending with figures: flat timing in func at SS,
-11.9 ps on a boundary path (u_fanout/g_lane[7].valid_q into u_part7's
loader, T19), since the partition's view carries its setup arcs without
the inner derate and the top's SDC adds uncertainty for hold only; and
nothing of the top's sign-off. Not done: the clean `make signoff` of the current commit,
`make handoff` from it, and release 1.0.

The partition's timing view leaves the derates of its inside paths out
(write_timing_model writes no derate), so the top read boundary hold up
to 22.6 ps better than flat timing (R14). The top's SDC gives the hold
checks at the partitions' clock pins 20 ps more uncertainty since
f59db57, and flat timing of T19 at FF passed (+6.1 ps); setup across the
boundary is left to flat timing, which fails by 11.9 ps at SS. Flat
timing takes the port budgets' reference registers from the top's
sign-off since 2f42277, as the integration notes count the budgets from
the top's own clk registers; with the SDC's mean over every register of
the flat netlist, T18's flat timing read port paths up to 36 ps worse
than the top's sign-off.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +8.2 ps (shift +6.50 ns, capture +8.74 ns); swa_top +5.0 ps in func (TT +101.3 ps, FF +136.6 ps), shift +116.5 ps, capture +3,016 ps | P16; T20 | closed at each level; flat timing of the whole block -11.9 ps in func (T20), open |
| Hold at FF, func | 10 ps uncertainty | swa_part +6.6 ps; swa_top +7.6 ps (+5.5 ps at SS); flat timing +6.1 ps | P16; T20 | closed |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +6.6 ps at FF in both; swa_top +6.7 ps at FF in both, shift +22.1 ps at SS, every removal check passing; flat timing passes in both at both corners | P16; T20 | closed |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL; +test=latency passes on the final netlists of both levels together (top gatesim with the partitions' netlists, 24 of 24 runs) | T20 | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | P16 (partition bench) | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | P16 (partition bench) | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block | T20 | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6 | P16 | measured, 20% over |
| Top size | about 16,000 cells of its own | 14,915 placed cells, 2,385.0 um2 | T20 | measured |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | P16 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | 891.2 x 220.3 um (4.05:1), channels 11.66 um, die 196,353 um2 | T20 | closed |
| Port register skew | within 50 ps of the mean | swa_part 37.9 ps; swa_top clk 42.3 ps at SS, 37.0 ps at TT, 34.7 ps at FF; hclk within its 125 ps | P16; T20 | closed |
| Clock-pin slew | at most 60 ps at TT | swa_part 52.3 ps; swa_top 28.6 ps | P16; T20 | closed |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part 0.232% at 36.8 mW; swa_top VDD 1.67%, VSS 1.89% at 309.5 mW | P16; T20 | closed |
| Static IR, scan shift | as above | swa_part 0.034% at 9.6 mW; swa_top VDD 0.176%, VSS 0.117% at 3.45 mW of its own cells | T18 (partition, P16's database); T20 | closed |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.99% (checks/vt_mix.py) | P16; T20 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.84%; swa_top 6.45% (checks/hold_buffers.py) | P16; T20 | closed |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,051 bits | T20 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 30/30 and 19/20; swa_top 96.7% (control 100%) | P16; T20 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9%; swa_top 99.7% and 98.3% | P16; T20 | closed |
| DRC | no violations | swa_part 0; swa_top 0 (414 windows) | P16; T20 | closed |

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
stage of each level included, then runs flow/signoff.sh: the partition's
sign-off and its shift-power run while the top is built, then the top's
sign-off followed by the project's own checks, the top's shift-power run,
and the scan shift and four-state simulations side by side. Each step
writes its log and exit status to build/signoff, and the target fails if
any step failed or did not run. The top's sign-off and shift runs are
given `-D part_model=build/signoff/swa_part/layout/final.v`, so that its
gate-level runs simulate each partition as its final netlist; without it
(as in CI, where no partition is built) the partition's RTL stands in. It
runs outside CI. Run R15 ran it in one piece from a fresh clone of commit
8c783d2 with an empty build folder at THREADS = 8: both levels built in 3
h 42 min, the partition's sign-off (35 min) and shift run beside the top's
build, and the top's sign-off took 1 h 52 min (21:18 to 23:10), most of
it DRC; the project's own checks that follow it had not ended when the
figures were taken (see Status). `make handoff` was
not run on R15.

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
session, with the port budgets counted from the reference register that
the top's sign-off chose for each clock (the top's own clk registers, as
the integration notes define them), and fails on negative setup slack at the slow corner or hold slack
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
block again, and in a second round upsizes slew drivers and mends what is
left (its setup repair is off, ECO_SETUP_PASSES = 0, after it failed on
R13's routed top). A trim stage (flow/trim_top.tcl) then reads the ECO's
SPEF and swaps the delay buffers ahead of each clock leaf whose port
registers sit over 45 ps after their mean at either corner from RVT to
LVT, then SLVT, a few ps each, which needs no new route. The partition's
ECO (flow/eco.tcl) mends slew, late port
registers and every hold endpoint under 8 ps at FF with at least 25 ps of
setup slack, then routes the whole block again on its guides.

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
