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
last clean `make signoff` is run R20: commit 04093fe, `make signoff
THREADS=10 RELEASE=1` from a fresh clone with an empty build folder and an
empty HOME, from 01:38 to 03:39 (2 h 1 min), both levels built from RTL to GDS with
their hand-off views.

- swa_part: SIGNOFF PASS, 29 passed, under the release bars (the lock
  comparison judged), with R18's figures to the last digit.
- swa_top: SIGNOFF FAIL, 27 passed; failed: slack, electrical, record.
  - Setup in func at SS: -8.0 ps on in_valid into
    u_fanout/g_lane[0].valid_q, 4 of 7,362 endpoints, TNS -13.0 ps (the
    others: in_valid into u_fanout/in_ready and u_sequencer/tile_row[1],
    in_data[307] into its lane register, -2.0 to -1.5 ps).
  - Hold in shift at FF: -12.0 ps on in_valid into
    u_sequencer/image_open, 23 of 7,210 endpoints, TNS -104 ps, most of
    them lane 4's lane_data registers (lane_data[288] to [307]).
  - Electrical: 5 pins over the 320 ps slew limit at SS, the worst
    u_part7/scan_in[5] at 367.9 ps, driven by the ECO's hold cell
    hold_eco_shift4693 (360.6 ps at its own output). The limit on the
    partitions' pins is new in R20 (2ec888d); R18 did not check them.
  - Record: cell area 2,391.7 um2 against 2,326.4 recorded (the buffers
    that the slew limit asked for, and the ECO's cells), and the
    exceptions cover 834 endpoints against 828 recorded. The 6 further
    endpoints have not been examined, so the record was not written
    again.
  - Every other check passed, DRC 0 and clocks among them (port skew of
    clk 49.4 ps at SS against 50).
- The project's own checks on R20: hold_buffers fails at the top (8.31%
  of its cell area against under 8%) and flat timing fails on the
  sign-off's two paths (func at SS -8.0 ps, shift at FF -12.0 ps); Vt
  mix, outline, scan_in select, scan shift simulation and the four-state
  check pass, and every bad case fails as meant (table below,
  runs/r20_clean.rst).

R20 is worse than R18, which failed setup alone (-12.4 ps). What changed
since R18, with the runs that decided it (runs/r20_clean.rst):

- The lanes' valid and tag registers sit in the middle fence beside
  in_valid and the sequencer (6c50c27). The 400 um runs to lanes 0 and 7
  left those paths: in T24 in_valid to lane 0 read +41.3 ps and the tag
  path +192 ps. In R20 the valid register failed again, now by a hold
  cell of the ECO's func mend (92 ps at SS) on its short path.
- The top's SDC holds every pin to 320 ps of slew (2ec888d). A
  partition's timing view has no slew limit on its inputs, and in T24 a
  net into u_part7/in_tag[2] had 1.6 ns of slew with nothing reporting
  it.
- The tree stage feeds each run of a split leaf from the nearest tree
  buffer (04093fe), after one run, fed over 274 um of out-and-back wire,
  read 43 to 68 ps late at FF alone (T23, T25). The fault moved: lane 4's
  lane_data registers read up to 29 ps late at FF against their SS
  offset on T26's tree (placement parasitics).

The common cause of the hold and setup misses at the north ports: in an
STA session on T26, the hold of lane_data[304] in shift at FF reads
+45.1 ps without derates and -9.9 ps with the 5% derates. The reference
register of the port budgets shares only the clock port and the root
buffer with the port registers, so 55 ps of the hold budget goes to
derates on the unshared clock paths. Every lane_data path carries two or
three HB4xp67 hold cells for it (230 to 330 ps at SS), which leaves its
setup at SS with tens of ps, and any leaf that sits later at FF than its
SS offset predicts breaks one or the other.

runs/index.rst gives the commit of each run, runs/r20_clean.rst the
record of T23 to T26, R19 and R20, runs/r18_clean.rst that of P18, T22
and R18, runs/r16_r17_clean.rst that of R16, T21 and R17. RTL freeze was
declared at commit 041cde4; the one RTL change since, at d1b4255 (the
core reset asserted asynchronously through its distribution registers,
in_ready and out_valid cleared without a clock edge), gives its reason in
its commit message. 6c50c27 changed a comment in rtl/swa_fanout.sv only.

The partition's timing view leaves the derates of its inside paths out
(write_timing_model writes no derate), so the top reads boundary hold
better than flat timing (22.6 ps in R14). The top's SDC gives the hold
checks at the partitions' clock pins 20 ps more uncertainty, and flat
timing of R20 in func at FF passes with +1.2 ps; setup across the boundary is
left to flat timing. Flat timing takes the port budgets' reference
registers from the top's sign-off, as the integration notes count the
budgets from the top's own clk registers.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +8.2 ps (shift +6.50 ns, capture +8.74 ns); swa_top -8.0 ps in func on in_valid to lane 0's valid register, 4 endpoints, TNS -13.0 ps (TT +137.1 ps, FF +216.2 ps), shift +55.0 ps, capture +2,971.4 ps; flat timing -8.0 ps in func on the same path | R20 | partition closed; top open (runs/r20_clean.rst) |
| Hold at FF, func | 10 ps uncertainty | swa_part +6.6 ps; swa_top +1.2 ps (+13.5 ps at SS); flat timing +1.2 ps | R20 | closed |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +6.6 ps at FF in both; swa_top shift -12.0 ps at FF (23 endpoints, TNS -104 ps, in_valid to u_sequencer/image_open and lane 4's lane_data registers) and +5.2 ps at SS, capture +2.9 ps at FF and +5.2 ps at SS, every removal check passing; flat timing the same (shift -12.0 ps at FF; setup +55.0 ps shift, +2,971.5 ps capture at SS) | R20 | top open in shift |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL; +test=latency passes on the final netlists of both levels together (top gatesim with the partitions' netlists, 24 of 24 runs) | R20 | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | R20 (partition bench) | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | R20 (partition bench) | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block | R20 | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6 | R20 | measured, 20% over |
| Top size | about 16,000 cells of its own | 15,345 placed cells, 2,391.7 um2 | R20 | measured |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | R20 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | die 891.2 x 220.3 um (4.05:1), core 886.9 x 216.0 um, channels 11.66 um, die 196,353 um2 | R20 | closed |
| Port register skew | within 50 ps of the mean | swa_part 37.9 ps; swa_top clk 49.4 ps at SS, 39.5 ps at TT, 43.8 ps at FF; hclk 48.0 ps within its 125 ps | R20 | closed, top by 0.6 ps |
| Clock-pin slew | at most 60 ps at TT | swa_part 52.3 ps; swa_top 29.7 ps | R20 | closed |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part VDD 0.232%, VSS 0.220% at 36.8 mW; swa_top VDD 1.67%, VSS 1.89% at 309.1 mW | R20 | closed |
| Static IR, scan shift | as above | swa_part VDD 0.026%, VSS 0.034% at 9.6 mW; swa_top VDD 0.191%, VSS 0.128% at 3.44 mW of its own cells | R20 | closed |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.59% (checks/vt_mix.py) | R20 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.84%; swa_top 8.31% (2,176 cells, 198.6 um2; checks/hold_buffers.py) | R20 | top open |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,051 bits | R20 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 30/30 and 19/20; swa_top 29/30 (96.7%) and 20/20 | R20 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9%; swa_top 99.7% and 98.3% | R20 | closed |
| DRC | no violations | swa_part 0 (44 windows); swa_top 0 (414 windows) | R20 | closed |
| Electrical | the kit's slew and capacitance limits | swa_part passes; swa_top 5 pins over 320 ps at SS, worst u_part7/scan_in[5] 367.9 ps behind the ECO's hold cell hold_eco_shift4693 (the partitions' pins are held to the limit since 2ec888d) | R20 | top open |

The partition picture above is drawn by flow/unit_picture.py from the
routed database, each unit's cells in its own colour.
IR drop maps of both workloads are kept as pictures in doc/images
(ir_LEVEL_WORKLOAD_NET.png, from run R20, drawn by flow/ir_map.py from the sign-off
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
runs outside CI. Run R20 ran it in one piece from a fresh clone of
commit 04093fe with an empty build folder and an empty HOME at THREADS =
10 in 2 h 1 min: the partition's build 44 min, its sign-off (17 min)
and shift run beside the top's build (38 min), the top's sign-off 32
min, most of it DRC, with the shift run and the simulations beside it,
then the project's own checks and their bad cases. `make handoff` on
R18's build folder gathered 35 files (760 MB) with a manifest of
commit 274982d; on R20's, see runs/r20_clean.rst.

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
swap moves its clock earlier at SS too. The partition's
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
