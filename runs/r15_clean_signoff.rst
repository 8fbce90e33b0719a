=============================================================
R15 One make signoff from a clean checkout, and its follow-ups
=============================================================

Run
===

`make signoff THREADS=8` in one piece, from a fresh clone of commit
8c783d2 with an empty build folder, in a shell with only PATH and an empty
HOME, started at 17:36. Both levels were built from RTL to GDS with their
hand-off views and pictures; flow/signoff.sh then ran the partition's
sign-off and shift run while the top was built, and the top's sign-off,
shift run, scan shift simulation and four-state check side by side.

=====================  ======  ======  ==========================================
Step                   Start   End     Result
=====================  ======  ======  ==========================================
partition build        17:36   19:14   1 h 38 min, to GDS and views
partition sign-off     19:14   19:49   SIGNOFF FAIL (see below)
partition shift run    19:49   20:04   power and IR, both pass
top build              19:14   21:18   2 h 04 min
top shift run          21:18   21:42   power and IR, both pass
scan shift simulation  21:18   21:18   failed to start: no cell models
four-state check       21:18   21:19   XCHECK PASSED, and its bad case fails
top sign-off           21:18   23:10   SIGNOFF FAIL (see below)
=====================  ======  ======  ==========================================

The scan shift simulation found no cell models because tests/scan/run_scan.sh
took the kit's path from FLOW_HOME, which that shell did not set; it has
defaulted to the flow's own path since commit 331d6cb. It was run again by
hand on R15's netlists with FLOW_HOME set: it passes (8 chains, 952,051
bits); its bad case was still running when this record was written.

Four follow-up runs started from R15's databases or ran beside it:

=====  ==============================================  ================================================
Run    What ran                                        What it showed
=====  ==============================================  ================================================
T15    top from the tree stage at 8c783d2 on R14's      stopped in global routing once R15 was under
       partition views                                 way, since R15 builds the same top
T16    top from global placement at 82384e0 on R14's    sign-off of routing, lvs, parasitics, slack,
       partition views: 20 ps more setup and hold      clocks and electrical with the SDC of 1fbba4e;
       uncertainty at the partitions' clock pins,      below
       repair_design's wire length at most 120 um
       after global route, leaves balanced to 5 ps
P16    partition ECO stage again at 0cd7e66 on R15's    SIGNOFF PASS; below
       routed partition (incremental global route
       started before the first edit, slew margin)
T17    top ECO stage again at 9c030cd on R15's routed   in its second round's detailed route at 22:53;
                                                       not ended, no figures
       top, with the func SDC's scan_in bound and the
       partition-pin hold uncertainty
=====  ==============================================  ================================================

Partition
=========

R15's partition: `signoff run signoff/swa_part.toml` printed SIGNOFF FAIL,
23 passed; failed slack and electrical; open routing, lvs and parasitics.

- routing, lvs, parasitics: "77 of 43482 nets open: hold_eco_7_net7656
  (hold_eco_77657/Y on M1 at 85.277 2.466 um does not reach hold933/A)"
  and 76 more, all new nets of the ECO's hold mend (208 delay cells). The
  mend inserted its cells before `global_route -start_incremental`, so the
  router never took their new nets, which got no guides, and the full
  reroute on the guides left them open with 0 violations reported. Fixed
  at 0cd7e66 by starting the incremental route before the first edit.
- electrical: "slew/func/SS: 1 pins over; worst
  u_compactor/window_q[624]$_DFF_P_/D 0.3202 ns (at most 0.32)". The ECO
  upsized only drivers of nets over the limit before its reroute; it now
  takes every net within its 10% margin (0cd7e66).
- slack: only the two pending rows of R14 (setup -1.2 ps, output hold
  -1.3 ps), which nothing failed any more: setup +7.9 ps at SS, hold
  +6.25 ps at FF in every mode.

Passed among others: gatesim 24 of 24, mutants 30/30 and 19/20, coverage
99.86% lines and 97.92% branches, DRC 0, IR 0.232% at 36.84 mW, port skew
38.2 ps, clock-pin slew 52.1 ps. Cells 43,298 placed (31,226 logic),
6,397.6 um2, utilization 52.2%, hold buffers 6.84% of the cell area. Shift
run: power and IR pass.

P16 ran the ECO stage of 0cd7e66 on R15's routed partition (the stage's
inputs alone changed, so make redid only it) and then its final and GDS
stages. The mend added 208 delay cells, the slew step resized 11 drivers
(window[411] from 340.7 to 191.1 ps in the flow's extraction), and the
reroute ended with 0 violations. Its sign-off, `signoff run
signoff/swa_part.toml` with the partition's pending rows removed, printed
SIGNOFF PASS swa_part: 28 passed (the first run had no GDS, since only the
final stage had been made; the GDS stage and a whole second run followed).
Setup +8.2 ps at SS, hold +6.6 ps at FF and +27.8 ps at SS in every mode,
shift setup +6.50 ns, capture +8.74 ns; port skew 37.9 ps, clock-pin slew
52.3 ps; DRC 0, router violations 0; IR 0.232% at 36.84 mW; gatesim 24 of
24, mutants 30/30 and 19/20, coverage 99.86% and 97.92%; 43,298 placed
cells, 6,397.7 um2, 52.2%. checks/scan_in_select.py passes on it.

Top
===

R15's top: SIGNOFF FAIL, 21 passed; failed routing, lvs, parasitics and
record; open slack, clocks, electrical and levels (the partition's run of
R15 fails). Routing, lvs and parasitics failed only on R14's pending rows
of open nets, which nothing failed; record, because the top's row in
runs/signoff.csv is an old run's (setup -3.4858 ns, hold -0.073 ns
recorded), to be refreshed with --record. DRC passed, 0 violations on
414 windows in 1 h 50 min; dense power 309.4 mW. Passed also: size, structure, equiv, design, rtl, placement, bench,
crossings, coverage, grid, corners, power, exceptions, constrained, sdc,
macros, IR (VDD 1.67%, VSS 1.89% in the analysis logs), gatesim (24 of
24, the partitions as their final netlists) and mutants. The rest:

- No open net: the ECO added no port buffer, since the tree stage now
  buffers the inputs (62d4c9a). The pending rows of R14's opens now fail
  as stale.
- slack: "setup/func/SS: -0.12678 ns, scan_in[0] to u_part7/scan_in[0];
  4 of 7360 endpoints miss". Every hold and removal check passes. The hop
  from scan_in into u_part7 carries the hold delay that shift needs at
  the partition pin (two delay cells, 219 ps at SS, in T16's global route), and the 0.5 ns port budget then leaves no
  setup at the core period. scan_in carries data only in shift; the func
  SDC bounds it at 5 ns since 1fbba4e, with checks/scan_in_select.py as
  the proof that no register samples it while scan_en is low (it passes on
  both levels of R14 and fails on a Liberty stub with the select reversed).
- clocks: "port_skew/func/SS/clk: 0.057164 ns (at most 0.05),
  u_fanout/g_lane[7].valid_q$_DFF_P_/CLK at 0.8306, mean 0.7734; 8 of
  2593 port registers over". hclk passes: the multiplexer copy kept since
  62d4c9a removed the 152.8 ps of R14.
- electrical: 5 pins over 0.32 ns at SS, worst select_run_6_6/A 0.6118 ns
  and u_retime/wire699/A 0.6079 ns. Each is the far end of a 200 um run
  from the north strip to the south strip (or back) at the core's west or
  east end. The partitions reach x = 2.16 and 889.06 um of the 891.2 um
  core, and the channels between them are blocked, so no repeater finds a
  site along those 200 um; upsizing the driver to BUFx24 in the ECO leaves
  the wire's own RC.

T16 tried two fixes at the top: a 120 um limit on repair_design's wires
after global routing, and leaves balanced to 5 ps. Its sign-off (SDC of
1fbba4e): the same slew pins (6, up to 0.6082 ns at wire4039/A, whose 200
um run the limit could not split), in_valid to g_lane[0].valid_q -43.4 ps
at SS behind three more wire buffers, port skew 74.3 ps at SS
(u_sequencer/tile_row[1], 16 over) after -47.6 to +34.7 ps at the tree
stage, hold -18.2 ps at FF on scan_in[5] into u_part7 (its ECO had read
the older SDC), and no open. Both changes were reverted (0b9ba43,
9c030cd).

Flat timing and the partition views
===================================

The flat timing check of R14 read hold at FF -13.0 ps on
u_fanout/lane_data[173] into u_part2/u_loader/input_data[29], where the
top's sign-off with the partition's view read +9.5 ps. The partition views
were written with derates set to 1.0, and write_timing_model leaves them
out anyway: views written with the SDC's 5% came out byte for byte the
same. The hold arc at a partition input so holds the inside clock path
(214 ps nominal) and data path (124 ps) without their 5%, 16.9 ps of the
22.6 ps difference; the rest is the clock pin's wire, which the view
takes to the pin and flat timing past it. Since f59db57 and 1fbba4e the
top's SDC gives the hold checks at the partitions' clock pins 20 ps more
uncertainty. With it the same path reads -10.5 ps on R14's top, and 55
partition pins fall under zero at FF in func, which the top's flow and
ECO then mend. A setup uncertainty on the same pins failed sign-off's sdc
check ("hclk setup: 0.05 ns (above 0 and at least 0.075)"), since a pin's
uncertainty is read for every clock, so setup across the boundary is left
to flat timing.

Flat timing of R15 was run by hand in func only (`make checks
FLAT_MODES=func`, the build's own make checks being due after the top's
sign-off): it fails on the partition's 77 open nets, on setup at SS
(-277.6 ps, scan_in[0] into u_part7's first scan flop) and on hold at FF
(-11.4 ps, TNS -114.0 ps) across the boundary. The same command's level
checks pass: Vt mix (SLVT 0.25% and 1.06%), hold buffers (6.84% and
6.06%) and outline at both levels.
