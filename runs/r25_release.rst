===============================================================================
Clean runs R25 and R26 of release 1.0.1
===============================================================================

Runs
====

R25 and R26 ran `make signoff THREADS=10 RELEASE=1` on commit bbf1066,
each from a fresh clone with an empty build folder (a link to a folder of
its own under /var/cache) and an empty HOME, side by side from 21:48 on
2026-12-23. bbf1066 holds the design and flow of 9ecbb92 and the bench of
0cbf213; the commits after it change only documents. build/signoff/
machine.txt of both runs reads:

=========  =============================================================
Item       Value
=========  =============================================================
processor  Intel Xeon @ 2.00 GHz (family 6, model 85), 15 cores, KVM
flags      avx2, avx512bw, avx512cd, avx512dq, avx512f, avx512vl, fma
memory     47 GB, no swap
tools      OpenROAD 26Q2, Yosys 0.69, signoff 1.6d
=========  =============================================================

R22, X1, R23 and R24 ran on 15 cores reported as AMD EPYC (family 23)
with AVX2 and FMA and no AVX-512 (R22's processor was not recorded, but
the README of release 1.0 gives its cores as 2.0 GHz). R25 and R26 are
the first runs on a processor with AVX-512.

Stage hashes
============

Each stage's database was written as DEF and hashed (SHA-256, first 16
hex digits), with the synthesized netlists hashed as they are. R25 and
R26 gave equal hashes at every stage of both levels, and both equal R24's
(runs/r23_rebuild.rst) at every stage.

=================  ================  ================
Stage              swa_part          swa_top
=================  ================  ================
1_synth.v          f619427b82bb910d  2507aa46fc4fbf3d
2_1_floorplan      de246737843de42b  06790aa02159fcbf
2_2_grid           e958d73d0c2e5f3d  9c044224fa9e7544
2_3_scan           2f6495d91f4ba311  bf54bdda00069de7
3_1_gplace         0435725c3479a16b  0d9ab2e38fad13aa
3_2_resize         c3718a93a48998e8  19ff0355c02b86a7
3_3_dplace         205b3571124e668e  37a8b77d86407847
3_4_stitch         9b2ce743144aaaa8  27121307d4ddeeb3
4_1_cts            9722f67c46f3dcbb  d766ee5564da5745
5_1_grt            a4ee04b6b89237c7  4f6e6487893c8a1a
5_2_route          3924a6d1e66f9f0a  6d128524344ef1fa
6_eco              965d2761b0a9931c  61896fafe3ed8816
6_trim             965d2761b0a9931c  68db9ae32f9a0f3e
final              bb819cf4d04a7e5e  1fc371ef2bf0c5d2
=================  ================  ================

One hash of the top's 6_eco, taken while the ECO stage was still
running, read 58ef4e0a79d36b1b in both runs. The stage writes its
database after each round, so that hash is of an earlier round, and the
finished stage gave R24's. The two final GDS files of each level differ
byte for byte (the partition's a496e563 against b77da510), since a GDS
carries the time at which it was written; their DEFs are equal.

So builds of one commit now repeat on two kinds of processor, with and
without AVX-512. The mirroring in a session of its own (1fe5503) is the
change that made the partition's tree stage repeat; no other stage parted
in R23 to R26.

Partition sign-off
==================

Both partitions' sign-off runs (23:33 to 00:26) passed with --release,
29 passed, and their reports hold 104 figures, of which 103 are equal
and one is the bench's simulation time (8.7 s and 10.1 s). The figures
equal R24's and R22's:

==============================  ==============
Figure                          R25 and R26
==============================  ==============
setup at SS, func               +8.211 ps
hold at FF / SS, func           +6.640 / +27.757 ps
setup at SS, shift / capture    +6,497.2 / +8,738.2 ps
port register skew              37.9 ps
clock-pin slew at TT            52.258 ps
static IR, dense                0.2324% at 36.842 mW
placed / logic cells            43,298 / 31,226
cell area                       6,397.7 um2
wire length                     315,724 um
DRC                             0
==============================  ==============

Both shift runs of the partition passed power and IR.

The top's sign-off
==================

At 01:29 both runs had built the top and started its second half: the
top's sign-off (-j 12), its shift run, and the scan shift and four-state
simulations. At 01:34 the kernel ran out of memory and killed the largest
processes, the sign-off workers of both tops (4 to 5 GB each) and a scan
simulation's Verilator build::

  Out of memory: Killed process 11851 (python3) total-vm:6722260kB, anon-rss:4854584kB
  Out of memory: Killed process 11779 (verilator_bin) total-vm:3591656kB, anon-rss:3562024kB

  == 01:34 end swa_top (137): N/A   antenna      the kit has no antenna rules

Every step of both runs was then stopped, since the own checks read the
top's sign-off run. Alone, R25's second half used up to 29 GB of the
47 GB, so two such halves do not fit side by side on this machine. The
partition's sign-off and both builds had finished before, with exit
status 0.

R25's second half was then run again alone on its finished build, from
01:38, with the commands of flow/signoff.sh that follow the top's build
and the same steps, options and result check. R26's was not run again.
The result check read every step's status, the three from before the
kill included::

  signoff: every step passed

================  ===============================================================
Step              R25, second half
================  ===============================================================
swa_top           SIGNOFF PASS with --release, 30 passed (frozen, antenna,
                  rebuilt and faults not applicable), 01:38 to 02:49
swa_top_shift     power and IR passed, 01:38 to 01:59
scan-sim          8 chains, 952,051 bits, 878,828 group clock checks, passed
scan-sim-bad      passed (exit 0, given only when the wrong chain map fails)
xcheck            passed, xcheck-bad reported the planted fault
checks            passed: SLVT 0.50%, hold buffers 6.45%, outline, scan-in
                  select, flat timing (below)
checks-bad        passed: every bad case failed as expected, 02:58 to 03:08
================  ===============================================================

The top's sign-off figures are below. Its timing equals what R24's
timing reports gave.

===============================  ============================================
Figure                           R25
===============================  ============================================
setup at SS, func / shift        +2.528 / +27.221 ps
setup at SS, capture             +3,021.8 ps
setup at TT / FF, func           +167.1 / +246.3 ps
hold at FF, func / shift / cap.  +8.015 / +8.114 / +8.015 ps
hold at SS, func / shift         +22.4 / +16.6 ps
clock-pin slew at TT             30.5 ps
static IR, dense / shift         1.885% at 309.2 mW / 0.191% at 3.48 mW
placed cells, cell area          15,515, 2,394.2 um2
wire length                      248,450 um
DRC, router violations           0, 0
mutants                          29 of 30 (96.7%), control 100%
lines / branches                 99.7% / 98.3%
hold buffers (own check)         1,594 cells, 154.3 um2, 6.45%
SLVT (own check)                 0.50%
===============================  ============================================

Flat timing (checks/flat_timing.tcl, both netlists with each level's
SPEF) read, in ps:

=======  ==========  =========
Mode     setup, SS   hold, FF
=======  ==========  =========
func     +2.5        +3.6
shift    +27.2       +5.9
capture  +3,021.8    +3.6
=======  ==========  =========

The func setup path runs from u_stagger/count[0] to the enable of the
first group's clock gate, and the hold paths from u_retime's credit
registers into u_part3's.

The top's ECO gave 1,161 delay cells (1,117 in round 1, 44 in round 2)
and 56 drive buffers behind hold cells, as in R24. Against R22 the top
has 24 more placed cells and 14.7 um2 more cell area, from those
buffers, and 4,347 um more wire.

Recording
=========

A recording run (`signoff run signoff/swa_top.toml --only
bench,size,placement,routing,power,slack,exceptions --record`) read R25's
build from a clone of its own, from 02:08 to 02:38, beside the top's DRC
check. It wrote R25's top rows into runs/signoff.csv: setup +2.528 ps,
hold +8.015 ps, cell area 2,394.17 um2, wire length 248,450 um and
309.193 mW, in place of T28's. Its timing figures equal the sign-off
run's. The partition's rows, written from R24's build, equal R25's and
R26's figures.

Hand-off
========

`make handoff` on R25's build (03:09 to 03:13) gathered 35 files
(761 MB) with a manifest of commit bbf1066.

Not done
========

- R26's top sign-off, its shift run, own checks and simulations were
  killed at 01:34 and not run again. R27 (r27_release.rst), run alone,
  is the second clean run of release 1.0.1 that passed at both levels.
- The two top halves need to run one after the other on a machine of
  47 GB; make signoff itself runs only one, so this limits only runs
  side by side.
