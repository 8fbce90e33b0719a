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

Neither level is signed off at the current commit. The figures below come
from run R14, a rebuild of both levels from an empty build folder by
`make signoff` at commit 72f674f, except where a row names another run;
runs/index.rst gives the commit of each run and runs/r14_clean_rebuild.rst
the record. RTL freeze was declared at commit 041cde4; the one RTL change
since, at d1b4255 (the core reset asserted asynchronously through its
distribution registers, in_ready and out_valid cleared without a clock
edge), gives its reason in its commit message.

The partition was signed off on the layout of run R12. Rebuilt in R14 from
the same inputs, its ECO stage ended differently, and `signoff run
signoff/swa_part.toml` printed SIGNOFF FAIL: one net left open by the
ECO's incremental route after its hold mend (routing, lvs and
parasitics), setup -1.2 ps at SS on in_data[13] and output hold -1.3 ps at
FF on out_last, the last because the ECO's hold margin was given in
seconds and so was zero. Every other check passed, gate-level runs,
mutants, DRC and IR (0.233% at 36.8 mW) among them. flow/eco.tcl is
mended at commit 8611c83 (hold mend in ps before one full reroute, output
ports mended, setup guard, constraints read after extraction); its run,
R14b, had not finished when these figures were taken.

The top is routed to GDS with no global-route overflow and is not signed
off. Its sign-off run of R14 (DRC left out, the rest in two parts, since
the first whole run was stopped by the machine running out of memory)
passed size, structure, equiv, design, rtl and bench (in the first run),
placement, crossings, grid, power, IR (VDD 1.667%, VSS 1.885% at
309.3 mW), macros, corners, exceptions, constrained, sdc, coverage,
gatesim (all 24 runs, the partitions as their final netlists) and mutants
(29 of 30, 20 of 20), and failed
routing, lvs, parasitics, slack, clocks, electrical and levels (the
partition's run fails); goals found no bench figures in that part. All
hold and removal checks pass in func, shift and
capture at both corners, and the top's hold buffers are 7.03% of its cell
area. What fails has these causes; the flow at commit 62d4c9a mends the
setup miss, the opens and the hclk skew, not yet run at the top, while
the slew pins and the clk skew have no fix yet:

- Setup in func, -332.2 ps at SS on scan_in[3] into u_part7 (5 endpoints):
  the ECO added the buffer beside the scan_in ports after the last
  repair, and its slew step then upsized three of them to BUFx24, whose
  input the port's driving cell drives; an ECO delay cell at u_part7's pin
  drives 16 fF with 390 ps of slew. The tree stage now buffers the ports
  ahead of its repair, and the ECO keeps a port buffer's size.
- Opens (routing, lvs, parasitics): the wires of the port nets in_valid
  and scan_in[2] do not reach the buffer that the ECO put beside each
  port; the ECO routes these nets incrementally after renaming them.
- Slew on five pins (u_retime/wire699/A 0.63 ns at SS), long wire-buffer
  runs of the route stage's repair.
- Port-register skew: clk 54.3 ps at SS (9 sequencer registers, clocked
  late to help in_valid's setup) and hclk 152.8 ps against its 125 ps
  (the register file's subtree behind the 310 um run that replaced the
  hclk multiplexer's copy; the copy is kept since commit 62d4c9a).

A cause that reaches every stage before the ECO was found in R14: the SDC
picks the reference register of the port budgets (the one nearest the
mean clock arrival) when it is read, and the flow read it before any
parasitics existed, so the choice ignored every wire of the tree; at the
top it sat 198 ps after the mean at SS. The flow's own setup and hold
views of every north and south port were off by that much, while the ECO
and the sign-off command, which read parasitics first, were not. The
flow reads the SDC after estimating the wires since commit e0f506d,
not yet run.

The project's flat timing of the top with its eight partition netlists
(checks/flat_timing.tcl) fails on R14: every partition netlist carries the
open net above, and the top two port nets without wire (in_valid,
scan_in[2]); setup in func at SS -456.1 ps on the scan_in[3] path, hold
at FF -13.0 ps in func and capture (u_fanout/lane_data[173] into
u_part2's input register, across the boundary) and -1.1 ps in shift. The
scan shift simulation through all eight chains on the final netlists of
both levels passes, and every open item stands in signoff/pending with
its figure and cause. No release has been made.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part -1.2 ps (in_data[13], 2 endpoints; +0.2 ps in R12); swa_top -332.2 ps on scan_in[3] into u_part7 (5 endpoints), shift +172.0 ps, capture +3,020.8 ps | R14 | open at both levels |
| Hold at FF, func | 10 ps uncertainty | swa_part -1.3 ps on out_last (output hold); swa_top +8.3 ps | R14 | closed at the top, open in the partition |
| Hold in shift and capture | as func, with the stagger offsets | swa_part as func; swa_top +8.3 ps at FF, shift +25.2 ps at SS, every removal check passing | R14 | closed at the top, open in the partition |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL; +test=latency passes on the final netlists of both levels together (top gatesim with the partitions' netlists, 24 of 24 runs) | R14 | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | R14 (partition bench) | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | R14 (partition bench) | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block | R14 | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6 | R14 | measured, 20% over |
| Top size | about 16,000 cells of its own | 14,423 placed cells, 2,350 um2 | R14 | measured |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | R14 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | 891.2 x 220.3 um (4.05:1), channels 11.66 um, die 196,353 um2 | R14 | closed |
| Port register skew | within 50 ps of the mean | swa_part 34.3 ps; swa_top clk 54.3 ps at SS (9 sequencer registers over), hclk 152.8 ps against its 125 | R14 | closed in the partition, open at the top |
| Clock-pin slew | at most 60 ps at TT | swa_part 50.5 ps; swa_top 28.7 ps | R14 | closed |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part 0.233% at 36.8 mW; swa_top VDD 1.667%, VSS 1.885% at 309.3 mW | R14 | closed |
| Static IR, scan shift | as above | swa_part 0.034% at 9.6 mW; swa_top VDD 0.176%, VSS 0.116% at 3.45 mW of its own cells | R14 | closed |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 0.84% (checks/vt_mix.py) | R14 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.75%; swa_top 7.03% (checks/hold_buffers.py) | R14 | closed |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,051 bits and 878,828 group clock checks | R14 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 30/30 and 19/20; swa_top 29/30 and 20/20 | R14 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9%; swa_top 99.7% and 98.3% | R14 | closed |
| DRC | no violations | swa_part 0 (R14); swa_top 0 in R12, not run in R14 | R14, R12 | closed in the partition |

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
runs outside CI. Run R14 built both levels this way from an empty build
folder in 4 h 24 min at THREADS = 8; its sign-off steps were run by hand
in the same grouping (see Status), so a `make signoff` in one piece is
still to be run, and `make handoff` was not run on R14.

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
block again, and in a second round upsizes slew drivers and mends what is
left (its setup repair is off, ECO_SETUP_PASSES = 0, after it failed on
R13's routed top). The partition's ECO (flow/eco.tcl) mends slew, late port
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
