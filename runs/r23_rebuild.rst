===============================================================================
Rebuilds of release 1.0, build order, and clean runs R23 and R24
===============================================================================

Runs
====

=====  ===========  ========================================================
Run    Commit       What ran
=====  ===========  ========================================================
X1     e89b31e      `make signoff THREADS=10 RELEASE=1` from a fresh clone
                    with an empty build folder and HOME, on a second
                    machine of the same kind, 12:44 to 15:06 (2 h 22 min).
                    The report of this rebuild gave its verdicts, figures
                    and stage hashes.
A      e89b31e      the same on this machine, from 15:27, at a lower
                    priority once R23 and R24 had started; stopped in the
                    partition's ECO stage.
B      e89b31e      the partition to its tree stage, beside A.
C1, C2 e89b31e      the partition's tree stage again, side by side from
                    B's placement, each saving its database before and
                    after optimize_mirroring.
R23    1fe5503,     `make signoff THREADS=10 RELEASE=1` from a fresh clone
       9ecbb92      with an empty build folder and HOME, from 16:15. Its
                    partition sign-off stopped at once (below); the top's
                    build went on, and flow/signoff.sh of 9ecbb92 was run
                    on its build folder once the top was built.
R24    9ecbb92      the same, from a second fresh clone of 1fe5503, beside
                    R23. 9ecbb92 changes only flow/signoff.sh and
                    flow/handoff_folder.py, and both were replaced in R24's
                    clone, which was then checked out at 9ecbb92, before
                    make reached them. Every other file is as committed.
=====  ===========  ========================================================

Every run here used one kind of machine: 15 cores reported as AMD EPYC
(family 23, model 1) with AVX2 and FMA and no AVX-512, 47 GB, OpenROAD
26Q2 and Yosys 0.69. R22, the run of release 1.0, used a machine whose
processor was not recorded. From 1fe5503 on, make signoff writes the
processor, its flags and the tool versions to build/signoff/machine.txt.

Release 1.0 on a second machine
===============================

X1 built the release commit as a new user would and ended with "failed
steps: swa_top". The partition passed. The top failed the electrical
check on slew at SS, in func, shift and capture.

=================================  ===================  ===================
Figure                             R22                  X1
=================================  ===================  ===================
swa_part verdict                   SIGNOFF PASS         SIGNOFF PASS
swa_part setup SS / hold FF        +8.2 / +6.6 ps       +7.8 / +5.1 ps
swa_top verdict                    SIGNOFF PASS         SIGNOFF FAIL
swa_top worst slew at SS           279 ps               370.7 ps
swa_top setup SS / hold FF         +2.1 / +8.1 ps       +22.6 / +8.1 ps
swa_top cell area                  2,379.4 um2          2,387.8 um2
swa_top hold cells                 1,550, 5.91%         1,597, 6.02%
flat timing func, setup / hold     +2.1 / +3.6 ps       +12.9 / +6.6 ps
=================================  ===================  ===================

The pins over the limit were u_part7/scan_in[5] (370.7 ps),
hold_eco_shift4763/Y (363.7 ps) and u_part7/scan_in[1] (340.6 ps). Each is
a long run from a shift hold cell (HB1xp67 to HB4xp67, all of weak drive)
into a partition pin. u_part7's east edge faces a gap of 2 um without
rows, so a cell meant for that edge is legalized north of the partition.
The ECO's slew step then upsized or buffered only nets over 320 ps, and
the last round's reroute was not followed by another step.

Where two builds part
=====================

Each stage's database was written as DEF and hashed (SHA-256, first 16
hex digits). A matches X1 at every stage it reached. B, and the two
tree-stage runs C1 and C2, start from the same placement.

=================  ================  ================  ================
Stage              X1                A                 B
=================  ================  ================  ================
1_synth.v          f619427b82bb910d  f619427b82bb910d  f619427b82bb910d
2_1_floorplan      de246737843de42b  de246737843de42b  de246737843de42b
2_2_grid           e958d73d0c2e5f3d  e958d73d0c2e5f3d  e958d73d0c2e5f3d
2_3_scan           2f6495d91f4ba311  2f6495d91f4ba311  2f6495d91f4ba311
3_1_gplace         0435725c3479a16b  0435725c3479a16b  0435725c3479a16b
3_2_resize         c3718a93a48998e8  c3718a93a48998e8  c3718a93a48998e8
3_3_dplace         205b3571124e668e  205b3571124e668e  205b3571124e668e
3_4_stitch         9b2ce743144aaaa8  9b2ce743144aaaa8  9b2ce743144aaaa8
4_1_cts            236084ad8d8383e8  236084ad8d8383e8  9722f67c46f3dcbb
5_1_grt            2c29c4cc6bb20234  2c29c4cc6bb20234  --
5_2_route          cfebe5216bc25274  cfebe5216bc25274  --
=================  ================  ================  ================

A was stopped in the partition's ECO stage at 17:15, to leave the
machine to R23 and R24, so its top was not built on this machine.

The first difference is in the partition's tree stage. Its logs agree
line by line up to the last optimize_mirroring::

  A   [INFO DPL-0020] Mirrored 14180 instances
      [INFO DPL-0022] HPWL after           278861.9 u
  B   [INFO DPL-0020] Mirrored 14181 instances
      [INFO DPL-0022] HPWL after           278862.0 u

The two databases differ in one cell, hold5741 (BUFx2, placed at
33.480, 178.740 um), which is N in A and FN in B. C1 and C2 saved the
database just before optimize_mirroring. Both copies were equal, and
both gave A's result, so in four sessions of the tree stage on one
machine one mirrored differently. Six sessions that read C1's saved
database and ran optimize_mirroring alone, three at one thread and three
at ten, all gave B's result (9722f67c). The command's outcome therefore
depends on the state of the session that calls it, not only on the
database, and the long tree stage is where it differs.

The project's scripts were searched for iteration over a Python set or a
Tcl array, unpinned thread counts or seeds, and limits by wall-clock
time. The sets in the scan stitch, floorplan and bump scripts are sorted
or hold integers used only for membership, every OpenROAD session is
given THREADS or one thread, no script sets a seed, and no step has a
time limit. None of these could explain a difference at the tree stage.

Since 1fe5503 both tree stages save their legal placement, run
optimize_mirroring in a session of their own (flow/mirror.tcl) and take
the new orientations and locations back. In a test on C1's saved
database, a session that had legalized first and then took the listing
back gave exactly the standalone result (9722f67c). R23 and R24 both
reached 4_1_cts with 9722f67c.

Whether R22 differed from X1 for the same reason cannot be shown, since
R22's databases were not kept. R22 and X1 differ in the partition's slack
(+8.2 against +7.8 ps), which a single cell's orientation in the
partition's tree stage can move.

Recording the release figures
=============================

1fe5503 gave the release runs --record, so that runs/signoff.csv would
hold the release's figures. signoff refuses that combination::

  == 18:30 end swa_part (2): SIGNOFF ERROR: CI and releases compare figures
  with the record; write it in a run of your own

R23's partition sign-off stopped there, and its top sign-off would have
stopped the same way. 9ecbb92 takes --record out of make signoff. R23's
sign-off steps were stopped, its top build was left to finish, and the
sign-off script of 9ecbb92 then ran on its build folder.

R23 and R24
===========

Both clones built every stage of the partition to the same database, and
the top to the same database up to global routing, where R23 was
stopped (19:38) to leave the machine to R24. The hashes below are of
R24's databases; R23's equal them wherever it has one.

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

The partition's tree stage now gives B's database (9722f67c), and every
later partition stage differs from X1's. The top's synthesis, floorplan,
grid, scan and global placement equal X1's; its resize, which reads the
partition's timing views, is the first top stage to differ.

R24's partition sign-off (18:36 to 19:19) passed with --release and gave
R22's figures to the last digit: setup +8.211 ps at SS, hold +6.640 ps
at FF and +27.757 ps at SS, port skew 37.9 ps, clock-pin slew 52.258 ps,
static IR 0.2324% at 36.842 mW, 43,298 placed and 31,226 logic cells,
6,397.7 um2. Its ECO stage also gave R22's hold cells (6,047, 6.84%).
R22 therefore most likely built the orientation that a session of its
own gives, and X1 the other one, and that one cell moved the partition's
setup by 0.4 ps and its hold by 1.5 ps.

R24's top ECO added 1,161 delay cells and 56 drive buffers behind hold
cells (50 in the first round, 6 in the second), and the third round had
nothing to mend. Its own report read, after the last reroute::

  mode     corner  worst hold   setup at SS
  func     fast        8.02
  func     slow       22.37          2.53
  shift    fast        8.11
  shift    slow       19.49         27.22
  capture  fast        8.02
  capture  slow       19.49       3021.45

The slew step found one driver over 272 ps in rounds 2 and 3 that has no
stronger size (u_regs/_494_, AO21x1).

R24's top sign-off started at 20:13 and was still in its DRC check at
21:26, when this record was written, so the top has no verdict here.
The timing reports it had written read (slack in ps; worst slew at SS
279.4 ps at output_port_28/A, against 320)::

  mode     SS setup   TT setup   FF setup   SS hold   FF hold
  func        +2.5     +167.1     +246.3     +22.4      +8.0
  shift      +27.2     +322.5     +491.9     +16.6      +8.1
  capture  +3021.8    +3321.1    +3493.6     +16.6      +8.0

The worst setup path runs from u_core_reset/stage2 to
g_part_reset[0].rst_n_q. The project's own checks and the scan shift
simulation had not finished. Not run: R23's sign-off, the top's
recording run and make handoff.
