===============================================================================
Run R29, the clean sign-off of release 1.0.2
===============================================================================

Run
===

R29 is one `make signoff RELEASE=1`, followed by `make handoff`, from a
fresh clone of commit 7bc7277 (release 1.0.2) into a build folder that
was a link to an empty folder under /var/cache, with HOME set to an
empty folder and THREADS = 10. Nothing else ran on its machine but
sessions of one thread each that hashed its stages and drew the pictures
of doc/images from it:

=========  =============================================================
processor  AMD EPYC (family 25, model 1), 15 cores, 1 thread a core
flags      avx2, fma, sse4_2; no AVX-512
memory     47 GB
tools      OpenROAD 26Q2, Yosys 0.69, signoff 1.6d
=========  =============================================================

This is the machine of R28. The steps of flow/signoff.sh, from
``build/signoff/*.status`` and the times that the script printed (UTC):

=============================  ==============  ===================
Step                           Time            Result
=============================  ==============  ===================
swa_part build                 23:43 to 00:35  exit 0
swa_top build                  00:35 to 01:29  exit 0
swa_part sign-off              00:35 to 01:04  SIGNOFF PASS
swa_part shift run             01:04 to 01:16  power and IR passed
swa_top sign-off               01:29 to 02:11  SIGNOFF PASS
swa_top shift run              01:29 to 01:48  power and IR passed
scan-sim, scan-sim-bad         01:29 to 01:52  passed
xcheck, xcheck-bad             01:52 to 01:52  passed
checks                         02:11 to 02:15  passed
checks-bad                     02:15 to 02:22  passed
make handoff                   02:22 to 02:23  exit 0
=============================  ==============  ===================

`make signoff RELEASE=1` ended with "signoff: every step passed" and exit
0 after 2 h 40 min (23:42:51 to 02:22:39).

Stage hashes
============

Each stage's database was written as DEF and hashed (SHA-256, first 16
hex digits), with the synthesized netlists hashed as they are. Every
hash of both levels equals that of R28's build folder (runs/r28_release.rst),
which was built in steps at five commits; the partition's equal those of
R24 to R27 as well:

=================  ================  ================
Stage              swa_part          swa_top
=================  ================  ================
1_synth.v          f619427b82bb910d  c6e48155b85a3e4a
2_1_floorplan      de246737843de42b  64d763c7f8269437
2_2_grid           e958d73d0c2e5f3d  bbad18812db7c080
2_3_scan           2f6495d91f4ba311  ede6d12cdee49515
3_1_gplace         0435725c3479a16b  4232adb17a09bf2d
3_2_resize         c3718a93a48998e8  0c33937e07202e17
3_3_dplace         205b3571124e668e  72ccaef5f50224d8
3_4_stitch         9b2ce743144aaaa8  68755aa9404910d9
4_1_cts            9722f67c46f3dcbb  efa29cc10a8c63d2
5_1_grt            a4ee04b6b89237c7  58c1b759ffc2810a
5_2_route          3924a6d1e66f9f0a  104d0ee48aa635d3
6_eco              965d2761b0a9931c  bf1781de6bcc4d56
6_trim             965d2761b0a9931c  7e5b7bc2160c6a9b
6_mend             --                bb07a78f224306e7
final              bb819cf4d04a7e5e  9da22a22c04f98b1
final.v            de60740777bace02  6064568ca287f96d
=================  ================  ================

The partition's three routed timing views and its abstract are equal
byte for byte to R28's, and so are the final netlists of both levels.
The final SPEF and SDC of each level differ from R28's only in their date
line. The final GDS files differ byte for byte, since a GDS carries the
time at which it was written; their DEFs are equal. The top's trim ended after round 11 with 83 swaps and its
latest port register 44.8 ps after the mean, as in R28.

Sign-off
========

Partition. SIGNOFF PASS with --release, 29 passed (frozen, antenna,
rebuilt, levels and faults not applicable). Of its report's 104 figures,
103 equal R28's; the other is the bench's simulation time (8.4 s in R28,
6.5 s here). Setup +8.211 ps at SS, hold +6.640 ps at FF, static IR
0.232% on VDD and 0.220% on VSS at 36.84 mW. Its shift run passed power
and IR (0.026% and 0.034% at 9.6 mW).

Top. SIGNOFF PASS with --release, 30 passed (frozen, antenna, rebuilt
and faults not applicable); the record check found every recorded
figure of runs/signoff.csv within its bound. Of its report's 112 figures,
111 equal R28's; the other is the bench's simulation time (10.3 s in
R28, 10.5 s here). Its shift run's 13 figures equal R28's, and so do the
partition's shift run's 13.

==================================  ============================================
Figure                              R29
==================================  ============================================
setup at SS, func / shift           +29.2 / +28.5 ps
setup at SS, capture                +2,972.9 ps
setup func at TT / FF               +165.8 / +238.2 ps
hold at FF, every mode              +7.6 ps
port registers against the mean     clk 38.1 ps SS, 39.1 TT, 40.3 FF; hclk 60.1 ps SS
mean clock arrival, func clk        790.525 ps SS, 594.620 TT, 483.905 FF
static IR, dense                    0.752% VDD, 1.112% VSS at 309.7 mW
static IR, shift                    0.094% VDD, 0.121% VSS at 3.52 mW
worst slew at SS                    313.8 ps, output_port_25/A (limit 320)
placed cells, cell area             16,246, 2,446.5 um2
wire length, DRC                    250,379 um, 0 violations
mutants, coverage                   29/30 and 20/20; 99.7% lines, 98.3% branches
==================================  ============================================

Own checks and simulations. The own checks passed: SLVT 0.25% at the
partition and 0.66% at the top (checks/vt_mix.py), hold buffers 6.84%
(6,047 cells) and 7.15% (1,931 cells), the outlines (partition 52.2% at
1.996, top channels 11.66 um), the scan_in select proofs, and flat timing
in every mode with 808 of 808 loaded partition input nets carrying their
inner wire: setup at SS +16.4 ps func, +28.5 ps shift, +2,973.0 ps
capture, and hold at FF +6.5 ps in each mode, with the port budgets from
the sign-off's mean arrivals. Each of their bad cases failed as meant.
The scan shift simulation passed
with 952,058 bits and 878,828 group clock checks, and its bad case
failed (624,152 errors on the wrong chain map), as it must; the
four-state check passed, and its bad case reported the planted missing
reset.

Pictures. The partition's unit picture (flow/unit_picture.py, from the
final database) and the eight IR maps (flow/ir_map.py, from the sign-off
voltage tables) in doc/images were drawn from R29's build and name it.
Drawn from R28's tables with the same settings, the IR maps had equalled
the committed ones byte for byte.

Hand-off. `make handoff` gathered 35 files, 801,576,591 bytes, with a
manifest of commit 7bc7277 that says the checkout was clean: both GDS
files, both final netlists, the partition's LEF and its Liberty views at
three corners, the SPEF and SDC by mode, the scan tables and the IR maps.
Its scan tables differ from the doc/scan_tables.rst of commit 29aab97
that the repository held: the top now has 3,198 scan flops in place of
that commit's 3,197, and chain 5 has 9,154 flops in place of 9,153. The repository's copy and the integration notes' chain
table now follow the hand-off.

Not done
========

R29 is one run on one machine. The top's thin margins stand as they
were in R28: hold at FF +7.6 ps, hold buffers 7.15% of the cell area
against 8%, worst slew 313.8 ps against 320 ps, and the trim's latest
leaf 44.8 ps against the 48 ps at which the stage fails. No ECO script
or patch became unneeded with this build, so none was set aside.
