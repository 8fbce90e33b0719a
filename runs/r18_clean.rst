==================================================================
P18, T22 and R18: partition slew pass, in_valid to lane 0, clean run
==================================================================

Runs
====

=====  ===========  ========================================================
Run    Commit       What ran
=====  ===========  ========================================================
P18    c29f8ae      `make swa_part THREADS=10` on a new machine, 17:34 to
                    18:14, then `signoff run signoff/swa_part.toml -j 4
                    --release`.
P18s   b680195      P18's tree with the slew pass (b680195): the ECO stage
                    again, the new stage, final, GDS and views at four
                    threads, then the same sign-off run.
T22    aaee080      the top on P18's partition, THREADS=10, from 18:14:
                    tree rule and ECO step for late capture (aaee080, taken
                    out again in 274982d).
T22b   aaee080      T22's ECO stage again with ECO_SETUP_PASSES=10 and
                    ECO_SETUP_MARGIN_PS=10 on make's command line.
R18    274982d      `make signoff THREADS=10 RELEASE=1` from a fresh clone
                    with an empty build folder and an empty HOME, 20:50 to
                    22:45 (1 h 55 min); the target failed on the steps
                    swa_top and checks.
=====  ===========  ========================================================

P18: the partition's slew miss again
====================================

SIGNOFF FAIL swa_part, 28 passed, failed: electrical, under --release::

  fail slew/func/SS: 1 pins over; worst u_compactor/window_q[414]$_DFF_P_/D 0.3332 ns (at most 0.32)

the pin and the figure of R16. Setup at SS +7.8 ps, hold +5.1 ps, cell
area 6,398 um2. R17, at the same commit's partition inputs and the same
thread count on the machine before, had reproduced P16 with no miss, so
the partition's stages do not give the same result on every machine.

The ECO stage's log and reports show the cause. Its slew step listed 25
pins over its 288 ps target on the routed block and sized the drivers of
12 nets; window_q[414] was not among the 25. After the ECO's full
reroute the stage's own report read::

  u_compactor/window_q[414]$_DFF_P_/D   288.00  333.21  -45.21 (VIOLATED)
  u_window/_13628_/Y                    288.00  324.04  -36.04 (VIOLATED)

so the reroute itself took the net from under 288 ps to 333 ps. The size
parse of 5dd3288 was not the cause of this miss.

Fix (b680195): a stage after the ECO (flow/slew_part.tcl, the level's
trim script) reads the ECO's extracted parasitics of the rerouted block,
gives each driver of a net within 5% of the limit the smallest stronger
size of its own cell that brings it under, and routes only those nets
again. On P18's tree (P18s)::

  slew pass: 1 nets with a load at or over 304.0 ps (limit 320.0 ps)
  slew pass: net window[414]   OR3x1_ASAP7_75t_R -> OR3x2_ASAP7_75t_R   333.2 ->  187.5 ps
  slew pass: cells resized 1, nets routed again 4
  worst_load_slew_ps 291.9, router_violations 0

and the partition's sign-off under --release read SIGNOFF PASS swa_part,
29 passed, with setup +7.8 ps and hold +5.1 ps unchanged.

T22: in_valid to lane 0
=======================

R17's record read lane 0's valid register as clocked 37 ps before the
port registers' mean. That figure set the capture latency of the timing
report, which carries the early derate, against a mean without derate,
and it was wrong. aaee080 was written on it: the tree stage gave a leaf
of in_valid's capture registers a delay buffer while it sat before the
port registers' mean, and the ECO's second round gave such a leaf up to
two more while its in_valid endpoint had under 15 ps of setup, bounded by
hold, by setup from its outputs and by the late side of the port window.

The tree stage moved three leaves, lane 0's valid leaf among them (-6.1
ps at FF before). Global route read -36.2 ps of setup at SS on the flow
SDC, hold +10.0 ps.

The ECO stage stopped twice with GRT-0703 (no segment at the pin
position) right after the first round's removal of two hold cells from
setup paths (hold3040 and hold3041): remove_buffers under the
incremental router, first as it was, then with the two nets' wires
destroyed first. The third try removed the cells by hand (the loads join
the driving net, its wire destroyed, the full reroute lays it again) and
passed; 274982d keeps that. Then:

========  ======  ==============  ==============  ===============  ==============
mode      corner  hold before     hold after      setup before     setup after
========  ======  ==============  ==============  ===============  ==============
func      FF      -41.37          +1.79
func      SS      -65.52          +3.54           +3.14            -22.28
shift     FF      -58.18          +2.38
capture   FF      -57.39          +2.21
========  ======  ==============  ==============  ===============  ==============

205 delay cells, router 0. The first round's full reroute took func
setup at SS from +3.1 to -22.3 ps. An STA session on the trimmed
database, func SDC and the slow corner alone as sign-off times it::

  u_fanout/g_lane[0].valid_q$_DFF_P_/D     -22.06 (VIOLATED)
  u_fanout/lane_data[286]$_DFF_P_/D         -9.50 (VIOLATED)
  u_fanout/g_lane[7].tag_q[12]$_DFF_P_/D    -0.93 (VIOLATED)

The lane 0 path: launch at the reference register u_retime/out_entry[1094]
(clock 836.3 ps with the late derate), 500 ps of input delay, 373.9 ps of
data path (R17: 348), through host_input BUFx12f, the AND3x4, rebuffer1375,
wire617, wire615 and rebuffer1376, whose last wire to the register took
42.7 ps and left a slew of 130.9 ps at D, so the setup time read 40.5 ps.
The capture clock reads 758.6 ps with the early derate. The clock
arrivals at SS taken as sign-off takes them (no derate): 2,596 port
registers from 734.7 to 819.0 ps, mean 774.4 ps, lane 0's valid register
at 816.3 ps, 41.9 ps after the mean and among the latest. There is no
room to clock it later within the 50 ps window, and the ECO step took its
buffer back (window 65.5 ps with it in, hold 24.7 ps, setup from Q
173.3 ps). lane_data[286] failed on the ECO's own hold chain (two HB4xp67
from the flow and one from the ECO's func mend on in_data[286]), under a
10 ps guard that the mend checks before the reroute.

T22b, the ECO's setup repair: 12 endpoints under 10 ps; makeBufferedNet
failed (RSZ-0075) on each driver of the lane 0 path, ten cells were
swapped to a faster Vt, and the worst slack stayed at -21.5 ps. The run
was stopped in its second round.

274982d takes the late-capture rules out again: the tree's rule only
moved the register towards the late edge of the window.

In_valid to lane 0 has now had three attempts: the lane fences of
eec20cc (R17: -9.3 ps), a later capture clock (T22: no room, the
register is 41.9 ps after the mean), and the ECO's setup repair (T22b:
no buffering move). What limits it: the in_valid port stands in the
middle of the north edge and lane 0's valid register at the west end,
about 400 um away, its clock at the late edge of the port window, with
500 ps of the 1,000 ps given to the outside; the path is mostly wire,
and the ECO's full reroute moves it by about 25 ps from run to run. The
register's own output has room: its setup slack from Q read 173.3 ps at
the top in T22 (on the partition's timing view; flat timing, which counts
the partition's inside, was not read for it). Placing the register
nearer the port, so that part of the wire moves behind it, is the next
attempt; it changes the floorplan's lane fences and was not tried.

R18: the clean run of 274982d
=============================

`make signoff THREADS=10 RELEASE=1` in one piece, from a fresh clone of
274982d with an empty build folder, in a shell with only PATH,
FLOW_HOME, PYTHON_EXE and an empty HOME; nothing else ran beside it.

=====================  ======  ======  ==========================================
Step                   Start   End     Result
=====================  ======  ======  ==========================================
partition build        20:50   21:31   to GDS and views; slew pass took no net
partition sign-off     21:31   21:49   SIGNOFF PASS swa_part, 29 passed (release)
partition shift run    21:49   21:57   power and IR, both pass
top build              21:31   22:04   to GDS
top shift run          22:04   22:16   power and IR, both pass
scan shift simulation  22:04   22:19   passes; its bad case fails
four-state check       22:22   22:23   passes; its bad case fails
top sign-off           22:04   22:37   SIGNOFF FAIL: slack
own checks             22:37   22:41   flat timing fails in func at SS
bad cases of checks    22:41   22:45   each check fails on its bad case
=====================  ======  ======  ==========================================

The partition
-------------

P16's and R17's figures to the last digit: setup at SS +8.211 ps, hold
+6.64 ps at FF, 6,397.7 um2, 36.842 mW, port skew 37.9 ps, clock-pin
slew 52.3 ps, VDD 0.232% and VSS 0.220%. The global route stage placed
5,840 hold buffers (P18: 5,842 from the same inputs on the same machine,
so the stage is not repeatable from run to run at ten threads either);
the ECO's slew step took 11 nets, and the slew pass found no net at or
over 304 ps after the reroute (worst 297.1 ps). Under the release bars:
SIGNOFF PASS swa_part, 29 passed.

The top
-------

SIGNOFF FAIL swa_top, 29 passed; failed: slack. Record, which failed in
R17 on the area change, passes.

- slack: setup in func at SS -12.4 ps, 5 of 7,360 endpoints, TNS
  -31.6 ps: in_valid to u_fanout/g_lane[0].valid_q (-12.4 ps),
  u_config_sync/core_height_tiles[3] to u_fanout/g_lane[7].tag_q[12]
  (-12.1 ps), in_valid to u_sequencer/tile_row[2], [6] and [7] (-3.8,
  -1.8, -1.6 ps). TT +64.4 ps, FF +109.8 ps; shift +98.6 ps; capture
  +2,985.3 ps. The ECO stage read -12.2 ps before its reroute and
  -12.1 ps after; no hold cell stood on a setup path this time.
- hold: func +5.7 ps at SS and +6.4 ps at FF; shift +11.9 ps at SS and
  +6.3 ps at FF; capture +8.9 ps at SS and +6.3 ps at FF.
- clocks: clk port skew 41.4 ps at SS, 32.5 ps at TT, 36.6 ps at FF;
  hclk 48.5 ps of 125; clock-pin slew 29.8 ps at TT.
- DRC 0 on 414 windows, router 0, LVS passes; gate-level runs pass on
  the partition's final netlist; mutants 29/30 and 20/20.
- IR, dense tiles: VDD 1.668%, VSS 1.885% at 309.2 mW. IR, shift:
  VDD 0.180%, VSS 0.118% at 3.33 mW.
- 14,746 placed cells, 2,326.1 um2, 84.0% utilization with the macros.

Own checks
----------

- Flat timing fails in func at SS, -12.4 ps, TNS -31.6 ps, on the same
  paths; passes in func at FF (hold +4.7 ps), in shift (setup +98.6 ps,
  hold +4.7 ps) and in capture (setup +2,985.4 ps, hold +4.7 ps); 808 of
  808 partition input nets carry their inner wire.
- Scan shift simulation: 8 chains, 952,051 bits, PASS; four-state check
  passes. Both bad cases fail as they should.
- Vt mix: SLVT 0.25% and 0.91%. Hold buffers: 6.84% and 6.98%. Outline
  and channels pass (channels 11.66 um).

Hand-off
--------

`make handoff` on R18's build folder gathered 35 files, 760 MB, into
build/handoff with MANIFEST.tsv (commit 274982d, tree not dirty): both
GDS, the partition's LEF and Liberty at three corners, both final
netlists, SPEF (the flow's and sign-off's per corner), the SDC of every
mode, the scan tables and chain reports, and the eight IR maps. The IR
maps and doc/scan_tables.rst in the repository are these files.
