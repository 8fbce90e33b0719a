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

The partition is signed off: `signoff run signoff/swa_part.toml` printed
SIGNOFF PASS (28 passed) on run P16, the ECO stage of commit 0cd7e66 run
on the routed partition of R15, with the sign-off's pending list empty
for the partition. The top is not signed off. runs/index.rst gives the
commit of each run and runs/r15_clean_signoff.rst the record. RTL freeze
was declared at commit 041cde4; the one RTL change since, at d1b4255
(the core reset asserted asynchronously through its distribution
registers, in_ready and out_valid cleared without a clock edge), gives
its reason in its commit message.

Run R15 is one `make signoff THREADS=8` from a fresh clone of commit
8c783d2 with an empty build folder, in a shell with only PATH and an
empty HOME, started at 17:36. Both levels were built to GDS, views and
pictures in 3 h 42 min (partition 1 h 38 min, top 2 h 04 min, the
partition's sign-off and shift run beside the top's build). Its results:

- Partition: SIGNOFF FAIL. The ECO's hold mend made its 208 new nets
  before the incremental global route was started, so they got no
  guides and the full reroute left 77 open with no violation reported
  (routing, lvs, parasitics), and one pin read 0.3202 ns of slew against
  0.32 at SS (electrical). Setup (+7.9 ps at SS) and hold (+6.25 ps at FF)
  passed in every mode. Both causes are mended at 0cd7e66, and P16 above
  is that ECO stage on R15's database.
- Top: every hold and removal check passes, and no net is open. What
  fails: setup in func at SS, -126.8 ps on scan_in[0] into u_part7 (4
  endpoints; TT +34.3 ps, shift +81.3 ps, capture +3,008 ps); the port
  registers of clk, 57.2 ps from the mean at SS (8 of 2,593 over 50; hclk
  passes); slew on 5 pins, up to 0.61 ns at SS; and levels, since the
  partition's run of R15 fails. Its verdict: SIGNOFF FAIL, 21 passed
  (DRC among them, 0 violations on 414 windows, 1 h 50 min); routing, lvs
  and parasitics failed only on R14's pending rows of open nets, which
  nothing failed (removed since); record failed because the top's row in
  runs/signoff.csv is an old run's (setup -3.4858 ns recorded), to be
  refreshed by a run with --record. Dense power 309.4 mW.
- The scan shift simulation failed to start in the run, because its
  script took the kit's path from FLOW_HOME, which that shell did not
  set; it defaults to the flow's path since 331d6cb, and the simulation
  run again by hand on R15's netlists passes (8 chains, 952,051 bits).
  The four-state check and its bad case passed in the run.

Causes and mends of the top's misses:

- scan_in carries data only in shift. Its hop into u_part7 carries the
  hold delay that shift needs at the partition pin (two delay cells, 219
  ps at SS, in T16's global route), and the
  0.5 ns port budget at the core period then leaves no setup. The func
  SDC bounds scan_in at 5 ns since 1fbba4e, and checks/scan_in_select.py
  proves on each level's routed database that no register samples it
  while scan_en is low (it passes on R15 at both levels and on P16, and
  fails on its bad case). Not yet run through a top build.
- The slew pins are the far ends of 200 um runs between the north and
  south strips at the core's west and east ends, where the partitions
  reach the core's edges and the channels are blocked, so no repeater
  finds a site. A 120 um wire limit (trial T16) could not split them and
  was reverted. Open, with no fix yet.
- Port skew: the lane valid registers and in_ready are clocked late for
  in_valid's setup (CR-4 of the review); 7 ps over at SS. Trial T16's
  tighter leaf balance read better after the tree stage and worse once
  routed (74.3 ps), and was reverted. Open.

The partition's timing view leaves the derates of its inside paths out
(write_timing_model writes no derate), so the top read boundary hold up
to 22.6 ps better than flat timing (R14). The top's SDC gives the hold
checks at the partitions' clock pins 20 ps more uncertainty since
f59db57; setup across the boundary is left to flat timing. The project's
flat timing of R15 (checks/flat_timing.tcl, func only by hand) fails on
the partition's 77 open nets, on the scan_in hop (-277.6 ps at SS) and on
hold at FF, -11.4 ps across the boundary; shift and capture were not run
on R15.

The table gives each target of the specification against its measured
figure and the run that gave it (records in runs/). Slack is sign-off's,
with 5% derates and the clock uncertainties, setup at SS and hold at FF.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | swa_part +8.2 ps (shift +6.50 ns, capture +8.74 ns); swa_top -126.8 ps on scan_in[0] into u_part7 (4 endpoints), shift +81.3 ps, capture +3,008 ps | P16; R15 | closed in the partition, open at the top |
| Hold at FF, func | 10 ps uncertainty | swa_part +6.6 ps; swa_top +6.7 ps | P16; R15 | closed |
| Hold in shift and capture | as func, with the stagger offsets | swa_part +6.6 ps at FF in both; swa_top +8.4 ps (shift) and +6.5 ps (capture) at FF, shift +26.3 ps at SS, every removal check passing | P16; R15 | closed |
| Window latency | at most 11 cycles, equal for all | 8 for every measured window on RTL; +test=latency passes on the final netlists of both levels together (top gatesim with the partitions' netlists, 24 of 24 runs) | R15 | closed |
| Dense tile | 1,280 cycles at 8 rows | 960 at 6 rows (192 windows x 5 beats) | P16 (partition bench) | closed on RTL |
| Sparse window rate | one a cycle | 192 cycles a tile, final pass 96 for 96 | P16 (partition bench) | closed on RTL |
| Memory BIST on the final netlist | shown by simulation | +test=bist and +test=bist_fault pass on the final netlist of the whole block | R15 | closed |
| Partition size | about 26,000 cells | 31,226 logic cells at TILE_ROWS 6 | P16 | measured, 20% over |
| Top size | about 16,000 cells of its own | 14,736 placed cells, 2,365 um2 | R15 | measured |
| Partition outline | 1:2 at 53%, die at most 20,000 um2 | core 96.3 x 192.2 um, 52.2% routed, die 19,785 um2 | P16 | closed |
| Top outline | about 4:1, channels at most 12 um, die at most 200,000 um2 | 891.2 x 220.3 um (4.05:1), channels 11.66 um, die 196,353 um2 | R15 | closed |
| Port register skew | within 50 ps of the mean | swa_part 37.9 ps; swa_top clk 57.2 ps at SS (8 registers over), hclk within its 125 ps | P16; R15 | closed in the partition, open at the top |
| Clock-pin slew | at most 60 ps at TT | swa_part 52.3 ps; swa_top passes | P16; R15 | closed |
| Static IR, dense tiles | 0.4% partition, 2.0% top | swa_part 0.232% at 36.8 mW; swa_top VDD 1.67%, VSS 1.89% at 309.4 mW | P16; R15 | closed |
| Static IR, scan shift | as above | swa_part 0.034% at 9.6 mW; swa_top 0.175% at 3.44 mW of its own cells | R15 | closed |
| SLVT share | at most 32% per level | swa_part 0.25%, swa_top 1.06% (checks/vt_mix.py) | R15 | closed |
| Hold buffers | under 8% of cell area | swa_part 6.84%; swa_top 6.06% (checks/hold_buffers.py) | R15 | closed |
| Scan | 8 balanced chains per level, staggered groups | 8 block chains of 9,153 to 9,154 flops; shift simulation on the final netlists of both levels passes, 952,051 bits | R15 (by hand) | closed |
| Mutants | 26 of 30 and 14 of 20 caught | swa_part 30/30 and 19/20; swa_top passes in R15 | P16; R15 | closed |
| Coverage | 90% of lines and branches | swa_part 99.9% and 97.9%; swa_top passes in R15 | P16; R15 | closed |
| DRC | no violations | swa_part 0; swa_top 0 | P16; R15 | closed |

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
