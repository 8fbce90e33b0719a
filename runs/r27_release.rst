===============================================================================
Clean run R27 and release 1.0.1
===============================================================================

Run
===

R27 ran `make signoff THREADS=10 RELEASE=1` on commit 6d91b0c, from a
fresh clone with an empty build folder (a link to a folder of its own
under /var/cache) and an empty HOME, alone on the machine, from 03:20 on
2026-12-24. 6d91b0c holds the design, flow and bench of bbf1066, which
R25 and R26 ran (runs/r25_release.rst); the commits between them change
only the README, the specification's text, the run records and
runs/signoff.csv, the figures that a release run compares with.
build/signoff/machine.txt reads:

=========  =============================================================
Item       Value
=========  =============================================================
processor  Intel Xeon @ 2.00 GHz (family 6, model 85), 15 cores
flags      avx2, avx512bw, avx512cd, avx512dq, avx512f, avx512vl, fma
memory     47 GB, no swap
tools      OpenROAD 26Q2, Yosys 0.69, signoff 1.6d
=========  =============================================================

This is the machine of R25 and R26. Nothing else ran beside R27 but the
hash sessions below, one thread each.

=============================  ==============  ===================
Step                           Time            Result
=============================  ==============  ===================
swa_part build                 03:20 to 04:56  exit 0
swa_top build                  04:56 to 06:31  exit 0
swa_part sign-off              04:56 to 05:37  SIGNOFF PASS
swa_part shift run             05:37 to 05:54  power and IR passed
swa_top sign-off               06:31 to 07:45  SIGNOFF PASS
swa_top shift run              06:31 to 06:56  power and IR passed
scan-sim, scan-sim-bad         06:31 to 07:15  passed
xcheck, xcheck-bad             07:15 to 07:16  passed
checks                         07:45 to 07:53  passed
checks-bad                     07:53 to 08:03  passed
=============================  ==============  ===================

Stage hashes
============

Each finished stage's database was written as DEF and hashed (SHA-256,
first 16 hex digits), with the synthesized netlists hashed as they are.
Every hash of both levels, 1_synth.v to final, equals R25's and R26's
(runs/r25_release.rst), and so R24's, which ran on an AMD EPYC without
AVX-512:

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

Partition sign-off
==================

SIGNOFF PASS with --release, 29 passed (frozen, antenna, rebuilt, levels
and faults not applicable). Of the report's 104 figures, 103 equal R25's;
the other is the bench's simulation time (8.7 s in R25, 9.4 s here).
Setup at SS is +8.211 ps and hold at FF +6.640 ps, as in R22 and R24 to
R26.

The top's sign-off
==================

The top's sign-off ran with --release and the partition's final netlist,
beside its shift run and the simulations, and passed: SIGNOFF PASS, 30
passed (frozen, antenna, rebuilt and faults not applicable). The whole
run ended at 08:03 with::

  signoff: every step passed

after 4 h 43 min, with make's exit status 0. Of the top report's 112
figures, 111 equal R25's; the other is the bench's simulation time
(10.2 s in R25, 12.1 s here). So the top's figures are R25's:

===============================  ============================================
Figure                           R25 and R27
===============================  ============================================
setup at SS, func / shift        +2.528 / +27.221 ps
setup at SS, capture             +3,021.8 ps
hold at FF, func                 +8.015 ps
static IR, dense                 1.885% at 309.19 mW
placed cells, cell area          15,515, 2,394.2 um2
wire length                      248,450 um
timed endpoints, exceptions      28,239, 14
===============================  ============================================

The own checks read, as in R25: SLVT 0.25% at the partition and 0.50% at
the top; hold buffers 6,047 cells and 6.84% at the partition, 1,594 cells
and 6.45% at the top; flat timing, in ps:

=======  ==========  =========
Mode     setup, SS   hold, FF
=======  ==========  =========
func     +2.5        +3.6
shift    +27.2       +5.9
capture  +3,021.8    +3.6
=======  ==========  =========

The scan shift simulation loaded 439,374 bits and unloaded 439,448 over
8 chains (952,051 bits, 878,828 group clock checks) and passed; its bad
case passed (the wrong chain map failed). The four-state check held
in_ready, out_valid, out_last, out_count, hreadyout, hresp and scan_out
known for 400 cycles after reset, and its bad case reported the planted
fault. The images that the build writes into doc/images came out equal
to the committed ones (git status of the clone was clean at the end).

Release
=======

R25 (top half run again alone after the kill) and R27 (one run) are the
two clean runs of release 1.0.1 that pass at both levels with --release
and pass the own checks. R26 equals them at every stage and passed at
the partition; its top half was not run again. Their figures are equal,
so the README's targets table gives them once, with R25 named.

The release commit, tagged v1.0.1, changes only documents against
6d91b0c. make signoff on a machine of 47 GB runs one top half at a time
and fits; two clean runs side by side do not (runs/r25_release.rst).

Still open, as known weaknesses in the README: the top's setup margin of
+2.5 ps at SS, the partition's tree-stage setup target of 0 ps, the
partition's 31,226 logic cells against the estimate of about 26,000, one
surviving mutant at each level, and the SRAMs' typical-only views.

