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

![Routed partition: macro columns west and east, loader at the north, window engine in the middle and the west, compactor in the south and east (run R30)](doc/images/swa_part_units.png)

## Status

**Release 1.0.3 is signed off at both levels.** Run R30 made one `make
signoff RELEASE=1` from a fresh clone of commit 2d1f535 with an empty
build folder and an empty HOME, at THREADS = 10, on a machine with 15
cores reported as Intel Xeon (AVX-512) and 47 GB, and it ended with
"signoff: every step passed" after 5 h 6 min. swa_part and swa_top gave
SIGNOFF PASS with --release (29 and 30 passed), and both shift runs, the
project's own checks and their bad cases, the scan shift simulation and
the four-state check passed. `make handoff` then gathered the hand-off
from the same build folder: 35 files, 801.3 MB, with a manifest of
commit 2d1f535. runs/r30_release.rst records the run. signoff/pending is
empty.

Release 1.0.3 differs from 1.0.2 in one point: the top's SDC gives the
partitions' clock pins a setup uncertainty beside their hold uncertainty
(below), so that setup into the partitions is timed with it. From the
clock tree stage on, the top's repairs see it, and the routed top
differs from that of release 1.0.2. The partition is unchanged: every stage of its build equals
that of release 1.0.2's run R29, byte for byte, though R30 ran on an
Intel processor and R29 on an AMD one.

Known weaknesses:

- R30 is the only run of release 1.0.3. The partition's build has now
  been repeated on two machines of different makers, but the top's only
  on this one.
- The partition's tree stage repairs setup to 0 ps on placement
  parasitics, the one repair target without a margin (specification,
  section 12).
- Margins at the top are thin: hold at FF is +4.5 ps (out_entry[594],
  an output port), the hold buffers take 6.76% of the cell area against
  the limit of 8%, and the trim's last round leaves its latest leaf at
  45.0 ps, under the 48 ps at which the stage fails.
- The partition has 31,226 logic cells at TILE_ROWS 6, against the
  plan's estimate of about 26,000 and the corrected planned size of
  31,500 (specification, section 1).
- One mutant of the sign-off draw survives at each level: the BIST
  background inverted while the engine is idle (top), and a tile buffer
  released at its last column's request (partition). Neither changes
  anything at the ports, and the specification gives the reasons
  (sections 4.5, 8.2 and 8.3).
- The SRAM macros have only a typical Liberty view and the project's own
  simulation models, so the bench figures that rest on them, the BIST
  cycle counts and the macros' power are estimates.

Every figure in this file comes from run R30 (commit 2d1f535); the
commits after 2d1f535 change only documents. runs/index.rst gives the
commit of every run. RTL freeze was declared at
commit 041cde4; the RTL changes since, at d1b4255 (the core reset
asserted asynchronously through its distribution registers) and at
c568a33 (the configuration crossing), give their reasons in their commit
messages.

The port budgets count from the mean clock arrival at the top's own
registers, a number at each corner (mean_clock_arrival in the SDC; the
integration notes give it per mode and corner). The partition's timing
view leaves the derates of its inside paths out, so the top's SDC gives
the checks at the partitions' clock pins the core clock's uncertainty and
20 ps more, for setup and for hold. The setup figure is at least hclk's
75 ps, since the sign-off command reads a pin's uncertainty against every
clock's bar: 75 ps in func and 320 ps in shift and capture, and 30 ps of
hold in every mode. Flat timing reads the boundary without views.

The table gives each target of the specification against its figure in
R30. Slack is sign-off's, with 5% derates and the clock uncertainties,
setup at SS and hold at FF unless named.

| Target | Specification | Measured in R30 | State |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +8.2 ps, TNS 0 (shift +6.50 ns, capture +8.74 ns); swa_top +41.7 ps in func, TNS 0 (TT +179.8 ps, FF +249.2 ps), +46.6 ps in shift, capture +2,989.8 ps; flat timing +19.7 ps func, +46.6 ps shift, +2,989.9 ps capture | closed |
| Hold at FF, func | 10 ps uncertainty | swa_part +6.6 ps (+27.8 ps at SS); swa_top +4.5 ps (+25.4 ps at SS); flat timing +4.5 ps | closed |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +6.6 ps at FF, +27.8 ps at SS in both; swa_top shift +8.1 ps at FF and +8.5 ps at SS, capture +4.6 ps at FF and +18.0 ps at SS; flat timing shift +6.5 ps, capture +4.6 ps at FF | closed |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window, on the RTL and on the final netlists of both levels together (top gate-level runs with the partitions' netlists, 24 of 24) | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | closed |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | closed |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block (all 56 macros; the fault run fails the right macro) | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6, 43,298 placed | measured, 20% over |
| Top size | about 16,000 cells of its own | 16,032 placed cells, 2,433.0 um2 | closed |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | die 891.2 x 220.3 um (4.05:1), core 886.9 x 216.0 um, channels 11.66 um, die 196,353 um2, 84.1% utilization | closed |
| Port register skew | within 50 ps of the mean | swa_part 37.9 ps at SS, 34.1 TT, 31.8 FF; swa_top clk 38.9 ps at SS, 38.0 TT, 38.9 FF; hclk 62.8 ps within its 125 ps | closed |
| Clock-pin slew | at most 60 ps at TT | swa_part 52.3 ps; swa_top 47.9 ps | closed |
| Static IR, dense tiles | 0.4% partition, 2.0% top, on a 50 um bump array with the rails alternating | swa_part VDD 0.232%, VSS 0.220% at 36.8 mW; swa_top VDD 0.752%, VSS 1.112% at 309.6 mW | closed |
| Static IR, scan shift | as above | swa_part VDD 0.026%, VSS 0.034% at 9.6 mW; swa_top VDD 0.098%, VSS 0.127% at 3.52 mW of its own cells | closed |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.62% (checks/vt_mix.py) | closed |
| Hold buffers | under 8% of cell area | swa_part 6.84% (6,047 cells); swa_top 6.76% (1,752 cells, 164.3 um2; checks/hold_buffers.py) | closed |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,058 bits, 878,828 group clock checks | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 30/30 and 19/20; swa_top 29/30 (96.7%) and 20/20 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9%; swa_top 99.7% and 98.3% | closed |
| DRC | no violations | swa_part 0; swa_top 0; router 0 at both levels | closed |
| Electrical | the kit's slew and capacitance limits | both levels pass; worst slew at SS 275.4 ps at the top (u_part7/scan_in[2]) and 297.0 ps at the partition, limit 320 ps | closed |

The partition picture above is drawn by flow/unit_picture.py from R30's
routed database, each unit's cells in its own colour. IR drop maps of
both workloads at both levels and on both rails are kept in doc/images,
drawn by flow/ir_map.py from R30's sign-off voltage tables with a scale
in mV and the worst point marked:
[partition, dense, VDD](doc/images/ir_swa_part_dense_VDD.png),
[VSS](doc/images/ir_swa_part_dense_VSS.png);
[partition, shift, VDD](doc/images/ir_swa_part_shift_VDD.png),
[VSS](doc/images/ir_swa_part_shift_VSS.png);
[top, dense, VDD](doc/images/ir_swa_top_dense_VDD.png),
[VSS](doc/images/ir_swa_top_dense_VSS.png);
[top, shift, VDD](doc/images/ir_swa_top_shift_VDD.png),
[VSS](doc/images/ir_swa_top_shift_VSS.png).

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
runs outside CI. Run R30 ran it in one piece from a fresh clone of
commit 2d1f535 with an empty build folder and an empty HOME at THREADS =
10 in 5 h 6 min on 15 Intel Xeon cores: the partition's build 86 min, its
sign-off (50 min) and shift run (17 min) beside the top's build (105
min), the top's sign-off 92 min with the shift run and the simulations
beside it, then the project's own checks (10 min) and their bad cases
(13 min). `make handoff` on that build folder then gathered 35 files (801.3 MB) in one minute.
On R29's AMD EPYC machine the same steps took 2 h 40 min.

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
session, with the port budgets counted from the mean arrival that the
top's sign-off used for each clock in the same mode and corner (the mean
over the top's own registers, as the integration notes define it), and fails on negative setup slack at the slow corner or hold slack
at the fast corner in func, shift and capture, on any loaded net without
wire and on any load that its driver's extracted network does not reach (it
is shown failing with one partition's SPEF missing or cut, and with an
effective SDC whose inputs disagree on the mean).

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
delay cells beside its pin (for an output port, ahead of the port's
buffer or inverter) under a setup guard in all modes, routes the block
again, and in a second round upsizes slew drivers (a hold cell over the
limit gives way to a buffer, and of the ports' buffers only the scan
inputs' may grow) and mends what is left (its setup repair is off, ECO_SETUP_PASSES = 0, after it failed on
R13's routed top). A trim stage (flow/trim_top.tcl) then reads the ECO's
SPEF and swaps the delay buffers ahead of each clock leaf whose port
registers sit over 45 ps after their mean at either corner from RVT to
LVT, then SLVT, a few ps each, which needs no new route; a leaf whose
registers have under 15 ps of setup is trimmed only to 48 ps, since a
swap moves its clock earlier at SS too. A mend stage (flow/mend_top.tcl)
then times each sign-off mode at SS, one mode a session, swaps every RVT
logic cell on the worst path of an endpoint under 10 ps of setup to LVT,
and fails unless every mode meets setup at SS and hold at SS and FF. The
partition's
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
