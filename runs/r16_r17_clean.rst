==================================================================
R16 and R17 Clean make signoff under the release bars, and T21
==================================================================

Runs
====

=====  ===========  ========================================================
Run    Commit       What ran
=====  ===========  ========================================================
P16r   0cd7e66      `signoff run signoff/swa_part.toml -j 6 --release` on
                    P16's partition (a copy of its tree), 45 min.
R16    7066bdd      `make signoff THREADS=8 RELEASE=1` from a fresh clone
                    with an empty build folder and an empty HOME, started
                    05:26. The partition was built and signed off; the
                    machine was shut down during the top's build, so the
                    top has no figures.
T21    7066bdd and  the top on P16's partition with the lane-chain change
       the change   of flow/floorplan.py (committed as eec20cc), four
       of eec20cc   threads, through global route; its route and ECO
                    stages were lost with the machine.
R17    eec20cc      `make signoff THREADS=10 RELEASE=1` from a fresh clone
                    with an empty build folder and an empty HOME, started
                    11:31, ended 13:18 (1 h 47 min).
=====  ===========  ========================================================

P16r: the release bars on the partition
=======================================

SIGNOFF PASS swa_part, 29 passed: with --release the lock comparison is
judged as well, and the n/a rows (frozen, antenna, rebuilt, levels,
faults) stay as they were. The release bars need nothing the staged
sign-off did not already give.

R16: the partition
==================

The partition build took 2 h 03 min (R15: 1 h 38 min; other runs shared
the machine). Its sign-off under --release printed SIGNOFF FAIL, 28
passed, failed: electrical. One pin was over the slew limit at SS in func,
shift and capture::

  u_compactor/window_q[414]$_DFF_P_/D   0.3332 ns   limit 0.32 ns

Every other check passed, among them slack, clocks, drc, lvs, gatesim,
mutants and record. The ECO stage's setup slack was +6.7 ps (P16: +8.1)
and its hold at FF +6.2 ps.

No input of the partition's stages had changed since P16, yet R16 did
not rebuild P16: every stage's reports up to the clock tree were the same
as R15's, and the global route stage's repair placed two more hold buffers
(5,842 against 5,840). At THREADS=8 the global route stage is therefore
not repeatable run to run, and the stages after it differ.

Cause of the miss, read in the code (the run's log was lost with the
machine): the ECO stage repairs a slew net by sizing up its driver, and
it parsed a cell's size as a whole number only. A driver of size xp33,
xp5 or xp67 (NAND2xp33, AOI21xp5 and so on) had no stronger size and its
net was left as it was. Since 5dd3288 the sizes are read as fractions
(xp33 is 0.33, x1p5 is 1.5), and the nets over the ECO's target are taken
from the timing graph. A probe on a two-cell netlist in OpenSTA took a
NAND2xp33 driving 20 fF from 876 ps to 184 ps by NAND2x1p5; the old parse
left it. A name read back from the report with brackets and a dollar sign
was found by get_pins in the same probe, so that was not the cause.
Whether the net was over the ECO's 288 ps target when the ECO ran is not
known.

T21: lane chains in their lane fences
=====================================

T20's flat timing failed by 11.9 ps in func at SS on
u_fanout/g_lane[7].valid_q into u_part7/u_loader/in_space. Lane 7's valid
left its lane fence, ran through the north_middle fence and came back,
since the buffers of the chain that the synthesis made were fenced with
the middle's logic. flow/floorplan.py now gives each lane fence the
buffers and inverters driven from it, directly or through others, whose
loads all lie in the fence or on the lane's own partition: 16 cells per
north lane and one per south lane leave north_middle.

Top-only timing at the tree stage (an STA session on the stage's
database): lane 7's valid_q to u_part7/in_valid arrival went from 1,637
to 1,320 ps, slack +43.3 to +361.6 ps; the detour through the middle
fence is gone. The rest of the top moved within what a placement change
moves: global route setup at SS -47.9 ps, TNS -1.05 ns (T20: -37.7 ps,
-0.41 ns), hold at FF +10.0 ps (T20: +7.3), hold buffers 6.44% of the
cell area (T20: 6.06%). The worst paths are, as in T20, in_valid into
u_sequencer/tile_row and u_fanout/g_lane[0].valid_q (the port in the
middle, lane 0 at the far west), which the ECO stage closed in T20.

R17: the clean run of eec20cc
==============================

`make signoff THREADS=10 RELEASE=1` in one piece, from a fresh clone of
eec20cc with an empty build folder, in a shell with only PATH,
FLOW_HOME, PYTHON_EXE and an empty HOME. This machine ran it far faster
than the machine of R15 and R16 (the partition's build 39 min against
2 h 03 min); nothing else ran beside it.

=====================  ======  ======  ==========================================
Step                   Start   End     Result
=====================  ======  ======  ==========================================
partition build        11:31   12:11   to GDS and views
partition sign-off     12:11   12:28   SIGNOFF PASS swa_part, 29 passed (release)
partition shift run    12:28   12:36   power and IR, both pass
top build              12:11   12:40   to GDS
top shift run          12:40   12:51   power and IR, both pass
scan shift simulation  12:40   12:53   passes; its bad case fails
four-state check       12:57   12:57   passes; its bad case fails
top sign-off           12:40   13:11   SIGNOFF FAIL: slack, record
own checks             13:11   13:15   flat timing fails in func at SS
=====================  ======  ======  ==========================================

The partition
-------------

The partition's figures are P16's to the last digit: setup at SS
+8.211 ps, hold +6.64 ps, 6,397.7 um2, 36.842 mW; VDD 0.232% and VSS
0.220% in dense tiles, 0.026% and 0.034% at 9.62 mW in shift. The ECO's
slew step, with the new size parse, took 11 nets (the report listed 22
pins over 288 ps, of them 14 loads on those nets); the global route stage
placed 5,840 hold buffers, as in R15, where R16 placed 5,842. Under the
release bars: SIGNOFF PASS swa_part, 29 passed, no electrical miss.

The top
-------

SIGNOFF FAIL swa_top, 28 passed; failed: slack, record.

- slack: setup in func at SS, -9.3 ps, in_valid to
  u_fanout/g_lane[0].valid_q, 5 of 7,360 endpoints, TNS -27.5 ps (TT
  +67.5 ps, FF +113.0 ps). The path leaves the in_valid port in the middle
  of the north edge 500 ps after the reference register, and crosses to
  lane 0 at the west end: 348 ps of data path, of which most is wire,
  through an AND3x4 and five buffers, all SLVT already; the capturing
  register's clock is 37 ps before the mean, inside the port window
  (corrected in r18_clean.rst: that figure set a derated capture latency
  against an underated mean; taken alike, the register sits among the
  latest port registers). The
  ECO stage read -11.1 ps before its reroute and -9.4 ps after; its setup
  repair is left out (ECO_SETUP_PASSES = 0, for the reasons in
  flow/swa_top.mk). T20, at f9bf593 without the lane-chain change, met
  the same path class with +5.0 ps.
- record: the cell area moved from T20's 2,385.0 to 2,326.4 um2 with the
  lane-chain change. `signoff run signoff/swa_top.toml --only placement
  --record` on R17's database wrote the new figure to runs/signoff.csv.

Every other check passed, under the release bars: lock, levels (the
partition's release run), drc (0 on 414 windows), lvs, electrical (worst
slew 0.285 ns at SS), clocks (clk port skew 40.2 ps at SS, 31.5 ps at TT,
36.9 ps at FF; clock-pin slew 30.6 ps at TT), gatesim (24 of 24 on the
partitions' final netlists), mutants, ir (VDD 1.67%, VSS 1.89% at
309.2 mW), and hold: func +8.2 ps at SS and +3.2 ps at FF, shift and
capture +10.3 ps at SS and +3.2 ps at FF. Shift run: VDD 0.180%, VSS
0.118% at 3.33 mW of the top's own cells. checks/vt_mix.py: SLVT 0.89%;
checks/hold_buffers.py: 6.99% of the cell area.

Flat timing (checks/flat_timing.tcl) fails in func at SS on the same path,
-9.3 ps, TNS -27.5 ps; the boundary path of T20 (lane 7's valid into
u_part7, -11.9 ps) is gone. It passes in func at FF and in shift and
capture at both corners (hold at FF +0.4 ps in each mode, on
u_fanout/lane_data[115] into u_part1, with the partition's inner
derate), with 808 of 808 loaded partition input nets carrying their inner
wire.

What R17 decides
----------------

- The partition's slew fix holds in a clean build, and the partition
  passes under the release bars.
- The lane-chain change closes the boundary path that flat timing
  failed on; the top's only miss is now in_valid to lane 0, which the
  change did not touch and which moved from +5.0 to -9.3 ps with the
  placement around it. It is open in signoff/pending.
