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

**The top level is not signed off, and release 1.0 is not made.** The
last clean `make signoff` is run R18: commit 274982d, `make signoff
THREADS=10 RELEASE=1` from a fresh clone with an empty build folder and an
empty HOME, 1 h 55 min from start to end (20:50 to 22:45), both levels
built from RTL to GDS with their hand-off views.

- swa_part: SIGNOFF PASS, 29 passed, under the release bars (the lock
  comparison judged). Its figures are those of P16 and R17 to the last
  digit.
- swa_top: SIGNOFF FAIL, 29 passed; failed: slack. Setup in func at SS
  misses by 12.4 ps on in_valid into u_fanout/g_lane[0].valid_q; 5 of
  7,360 endpoints miss, TNS -31.6 ps: the same register, in_valid into
  three u_sequencer/tile_row registers (-3.8 to -1.6 ps), and
  u_config_sync/core_height_tiles[3] into u_fanout/g_lane[7].tag_q[12]
  (-12.1 ps). TT is +64.4 ps and FF +109.8 ps. Every other check passed,
  DRC 0, record and levels among them.
- The project's own checks on R18 are in the table below and in
  runs/r18_clean.rst.

In_valid to lane 0 is open in signoff/pending, with three attempts
behind it: the lane fences of eec20cc (R17: -9.3 ps), a later capture
clock (T22: no room, the register already sits 41.9 ps after the port
registers' mean against a window of 50), and the ECO stage's setup repair
(T22b: no buffering move on the path, only Vt swaps). The port stands in
the middle of the north edge and the register at the west end, about
400 um away; the path is mostly wire through SLVT cells, and the ECO's
full reroute moves it by about 25 ps from run to run (T22: +3.1 ps before
the reroute, -22.1 ps after). The register's output has room (173 ps of
setup at the top in T22), so the next attempt is to place it nearer the
port.

Since R17 the partition's flow has a slew pass after its ECO stage
(b680195): on this machine the partition's global route stage placed
5,842 hold buffers in one build (P18) and 5,840 in the next (R18) from
the same inputs, and the build with 5,842 ended, as R16 did, with one
register pin at 333 ps against 320 after the ECO's full reroute. The
pass sizes such a driver and routes its net again (P18s: SIGNOFF PASS).
R18 needed no such net.

runs/index.rst gives the commit of each run, runs/r18_clean.rst the
record of P18, T22 and R18, runs/r16_r17_clean.rst that of R16, T21 and
R17. RTL freeze was declared at commit 041cde4; the one RTL change since,
at d1b4255 (the core reset asserted asynchronously through its
distribution registers, in_ready and out_valid cleared without a clock
edge), gives its reason in its commit message.

The partition's timing view leaves the derates of its inside paths out
(write_timing_model writes no derate), so the top reads boundary hold
better than flat timing (22.6 ps in R14). The top's SDC gives the hold
checks at the partitions' clock pins 20 ps more uncertainty, and flat
timing of R18 at FF passes with +4.7 ps; setup across the boundary is
left to flat timing. Flat timing takes the port budgets' reference
registers from the top's sign-off, as the integration notes count the
budgets from the top's own clk registers.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +8.2 ps (shift +6.50 ns, capture +8.74 ns); swa_top -12.4 ps in func on in_valid to lane 0, 5 endpoints, TNS -31.6 ps (TT +64.4 ps, FF +109.8 ps), shift +98.6 ps, capture +2,985.3 ps; flat timing -12.4 ps in func on the same path | R18 | partition closed; top open (three attempts, runs/r18_clean.rst) |
| Hold at FF, func | 10 ps uncertainty | swa_part +6.6 ps; swa_top +6.4 ps (+5.7 ps at SS); flat timing +4.7 ps | R18 | closed |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +6.6 ps at FF in both; swa_top shift +6.3 ps at FF and +11.9 ps at SS, capture +6.3 ps at FF and +8.9 ps at SS, every removal check passing; flat timing passes in both (setup +98.6 ps shift, +2,985.4 ps capture at SS; hold +4.7 ps at FF) | R18 | closed |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL; +test=latency passes on the final netlists of both levels together (top gatesim with the partitions' netlists, 24 of 24 runs) | R18 | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | R18 (partition bench) | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | R18 (partition bench) | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block | R18 | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6 | R18 | measured, 20% over |
| Top size | about 16,000 cells of its own | 14,746 placed cells, 2,326.1 um2 | R18 | measured |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | R18 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | die 891.2 x 220.3 um (4.05:1), core 886.9 x 216.0 um, channels 11.66 um, die 196,353 um2 | R18 | closed |
| Port register skew | within 50 ps of the mean | swa_part 37.9 ps; swa_top clk 41.4 ps at SS, 32.5 ps at TT, 36.6 ps at FF; hclk 48.5 ps within its 125 ps | R18 | closed |
| Clock-pin slew | at most 60 ps at TT | swa_part 52.3 ps; swa_top 29.8 ps | R18 | closed |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part VDD 0.232%, VSS 0.220% at 36.8 mW; swa_top VDD 1.67%, VSS 1.89% at 309.2 mW | R18 | closed |
| Static IR, scan shift | as above | swa_part VDD 0.026%, VSS 0.034% at 9.6 mW; swa_top VDD 0.180%, VSS 0.118% at 3.33 mW of its own cells | R18 | closed |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.91% (checks/vt_mix.py) | R18 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.84%; swa_top 6.98% (checks/hold_buffers.py) | R18 | closed |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,051 bits | R18 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 30/30 and 19/20; swa_top 29/30 (96.7%) and 20/20 | R18 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9%; swa_top 99.7% and 98.3% | R18 | closed |
| DRC | no violations | swa_part 0 (44 windows); swa_top 0 (414 windows) | R18 | closed |

The partition picture above is drawn by flow/unit_picture.py from the
routed database, each unit's cells in its own colour.
IR drop maps of both workloads are kept as pictures in doc/images
(ir_LEVEL_WORKLOAD_NET.png, from run R18, drawn by flow/ir_map.py from the sign-off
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
runs outside CI. Run R18 ran it in one piece from a fresh clone of
commit 274982d with an empty build folder and an empty HOME at THREADS =
10 in 1 h 55 min: the partition's build 41 min, its sign-off (18 min)
and shift run beside the top's build (33 min), the top's sign-off 33
min, most of it DRC, with the shift run and the simulations beside it,
then the project's own checks and their bad cases. `make handoff` on
R18's build folder then gathered 35 files (760 MB) with a manifest of
commit 274982d.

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
setup slack, then routes the whole block again on its guides. A slew
pass (flow/slew_part.tcl) then reads the ECO's extracted parasitics,
sizes the driver of each net that the reroute left within 5% of the slew
limit at SS, and routes only those nets again.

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
