===============================================================================
Run R30, the clean sign-off of release 1.0.3
===============================================================================

Run
===

R30 is one `make signoff RELEASE=1`, followed by `make handoff`, from a
fresh clone of commit 2d1f535 (release 1.0.3) into a build folder that
was a link to an empty folder under /var/cache, with HOME set to an
empty folder and THREADS = 10. Beside it ran, at one thread each, the
sessions that hashed its stages and drew the pictures of doc/images from
it, and for its first 11 minutes a CI trial of the same commit
(`.ci/run`, 12 of 12 passed):

=========  =============================================================
processor  Intel Xeon at 2.0 GHz (family 6, model 85), 15 cores, 1 thread a core
flags      avx2, fma, sse4_2, AVX-512 (f, bw, cd, dq, vl)
memory     47 GB
tools      OpenROAD 26Q2, Yosys 0.69, signoff 1.6d
=========  =============================================================

This is not the machine of R29, which reported an AMD EPYC processor
without AVX-512. The steps of flow/signoff.sh, from
``build/signoff/*.status`` and the times that the script printed (UTC):

=============================  ==============  ===================
Step                           Time            Result
=============================  ==============  ===================
swa_part build                 03:32 to 04:58  exit 0
swa_top build                  04:58 to 06:43  exit 0
swa_part sign-off              04:58 to 05:48  SIGNOFF PASS
swa_part shift run             05:48 to 06:05  power and IR passed
swa_top sign-off               06:43 to 08:15  SIGNOFF PASS
swa_top shift run              06:43 to 07:21  power and IR passed
scan-sim, scan-sim-bad         06:43 to 07:41  passed
xcheck, xcheck-bad             07:41 to 07:42  passed
checks                         08:15 to 08:25  passed
checks-bad                     08:25 to 08:38  passed
make handoff                   08:38 to 08:39  exit 0
=============================  ==============  ===================

`make signoff RELEASE=1` ended with "signoff: every step passed" and exit
0 after 5 h 6 min (03:32:42 to 08:38:27).

Stage hashes
============

Each stage's database was written as DEF and hashed (SHA-256, first 16
hex digits), with the synthesized netlists hashed as they are. Every
stage of the partition equals R29's, on a processor of another maker.
The top equals R29 up to detailed placement and its scan chains; from the
clock tree stage on, whose repairs are the first to read the partitions'
new setup uncertainty with the tree's latencies, it differs:

=================  ================  ================  ================
Stage              swa_part          swa_top           swa_top in R29
=================  ================  ================  ================
1_synth.v          f619427b82bb910d  c6e48155b85a3e4a  equal
2_1_floorplan      de246737843de42b  64d763c7f8269437  equal
2_2_grid           e958d73d0c2e5f3d  bbad18812db7c080  equal
2_3_scan           2f6495d91f4ba311  ede6d12cdee49515  equal
3_1_gplace         0435725c3479a16b  4232adb17a09bf2d  equal
3_2_resize         c3718a93a48998e8  0c33937e07202e17  equal
3_3_dplace         205b3571124e668e  72ccaef5f50224d8  equal
3_4_stitch         9b2ce743144aaaa8  68755aa9404910d9  equal
4_1_cts            9722f67c46f3dcbb  6028c5c25efc6c8a  efa29cc10a8c63d2
5_1_grt            a4ee04b6b89237c7  35d926fe39c321bc  58c1b759ffc2810a
5_2_route          3924a6d1e66f9f0a  9bead125855d361c  104d0ee48aa635d3
6_eco              965d2761b0a9931c  b2e022630a9ae02d  bf1781de6bcc4d56
6_trim             965d2761b0a9931c  48dc20bee83d40cd  7e5b7bc2160c6a9b
6_mend             --                48dc20bee83d40cd  bb07a78f224306e7
final              bb819cf4d04a7e5e  f445438a35a087d1  9da22a22c04f98b1
final.v            de60740777bace02  c9c0c68f27f7b590  6064568ca287f96d
=================  ================  ================  ================

The top's mend stage found no endpoint under 10 ps of setup and changed
nothing. Its trim ended after round 9 with 61 swaps and its latest port
register 45.0 ps after the mean (R29: round 11, 83 swaps, 44.8 ps). The
tree stage's register arrivals at SS equal R29's (762.2 to 864.3 ps,
mean 836.9 ps).

Sign-off
========

Partition. SIGNOFF PASS with --release, 29 passed (frozen, antenna,
rebuilt, levels and faults not applicable). Its report's figures equal
those that R29's documents give, the bench's simulation time aside
(12.4 s on this machine). Setup +8.211 ps at SS, hold +6.640 ps at FF,
static IR 0.232% on VDD and 0.220% on VSS at 36.84 mW. Its shift run
passed power and IR (0.026% and 0.034% at 9.6 mW).

Top. SIGNOFF PASS with --release, 30 passed (frozen, antenna, rebuilt
and faults not applicable). Its record check found every recorded figure
of runs/signoff.csv within its bound: setup 41.653 ps against the
recorded 28.494 ps, hold 4.521 ps against 7.618 ps (bound 20 ps each),
and cell area 2,433.0 um2 against 2,446.5 um2 (bound 48.9 um2). The
recorded figures are left as R28 wrote them. Its shift run passed power
and IR.

The top's effective SDC in each mode holds the pins' uncertainties as
meant: on each of u_part0/clk to u_part7/clk, setup 75 ps and hold 30 ps
in func, setup 320 ps and hold 30 ps in shift and capture. The worst
setup path into a partition at SS reads +61.7 ps in func
(u_fanout/g_lane[7].tag_q[11] into u_part7, 75 ps of uncertainty) and
+1,035.9 ps in shift (scan_in[0] into u_part7, 320 ps).

==================================  ============================================  =====================
Figure                              R30                                           R29
==================================  ============================================  =====================
setup at SS, func                   +41.7 ps, u_stagger/count[0] to group 0's     +29.2 ps
                                    gate enable; +49.6 ps in_valid to
                                    u_sequencer/tile_row[5]
setup at SS, shift / capture        +46.6 ps / +2,989.8 ps                        +28.5 / +2,972.9 ps
setup func at TT / FF               +179.8 / +249.2 ps                            +165.8 / +238.2 ps
hold at FF, func / shift / capture  +4.5 / +8.1 / +4.6 ps                         +7.6 ps in each
hold at SS, func / shift / capture  +25.4 / +8.5 / +18.0 ps                       +26.1 / +15.0 / +15.0
port registers against the mean     clk 38.9 ps SS, 38.0 TT, 38.9 FF;             clk 38.1, 39.1, 40.3;
                                    hclk 62.8 ps SS                               hclk 60.1
mean clock arrival, func clk        782.074 ps SS, 588.484 TT, 478.929 FF         790.525, 594.620,
                                                                                  483.905
static IR, dense                    0.752% VDD, 1.112% VSS at 309.6 mW            same at 309.7 mW
static IR, shift                    0.098% VDD, 0.127% VSS at 3.52 mW             0.094%, 0.121%
worst slew at SS                    275.4 ps, u_part7/scan_in[2] (limit 320)      313.8 ps
pulse width in shift at SS          +371.7 ps                                     +379.3 ps
placed cells, cell area             16,032, 2,433.0 um2                           16,246, 2,446.5 um2
hold buffers (own check)            1,752 cells, 164.3 um2, 6.76%                 1,931, 174.7, 7.15%
wire length, DRC                    250,337 um, 0 violations                      250,379 um, 0
mutants, coverage                   29/30 and 20/20; 99.7% lines, 98.3% branches  the same
==================================  ============================================  =====================

Own checks and simulations. The own checks passed: SLVT 0.25% at the
partition and 0.62% at the top (checks/vt_mix.py), hold buffers 6.84%
(6,047 cells) and 6.76% (1,752 cells), the outlines (partition 52.2% at
1.996, top channels 11.66 um), the scan_in select proofs, and flat timing
in every mode with 808 of 808 loaded partition input nets carrying their
inner wire: setup at SS +19.7 ps func (inside u_part7, into a clock
gate of its window engine), +46.6 ps shift, +2,989.9 ps capture, and
hold at FF +4.5 ps func, +6.5 ps shift and +4.6 ps capture, with the
port budgets from the sign-off's mean arrivals. Each of
their bad cases failed as meant. The scan shift simulation passed
with 952,058 bits and 878,828 group clock checks, and its bad case
failed (624,152 errors on the wrong chain map), as it must; the four-state check passed, and
its bad case reported the planted missing reset.

Pictures. The partition's unit picture (flow/unit_picture.py, from the
final database) and the eight IR maps (flow/ir_map.py, from the sign-off
voltage tables) in doc/images were drawn from R30's build and name it.
The top's build wrote a new routed picture, doc/images/swa_top_routed.png,
into the clone; the repository takes it.

Hand-off. `make handoff` gathered 35 files, 801,288,884 bytes, with a
manifest of commit 2d1f535 that says the checkout differed from the
commit in one path: doc/images/swa_top_routed.png, which the top's build
had redrawn in the clone and which the repository now holds. Its scan
tables equal doc/scan_tables.rst but for the commit that their header
names; the chains are those of release 1.0.2.

Not done
========

R30 is one run of release 1.0.3 on one machine. The top's margins stay thin: hold at FF
is +4.5 ps on the output out_entry[594] (R29: +7.6 ps), the hold buffers
take 6.76% of the cell area against 8%, and the trim's latest leaf is at
45.0 ps against the 48 ps at which the stage fails. runs/signoff.csv
still holds the figures that R28 recorded; the top's moved within their
bounds (setup +13.2 ps, hold -3.1 ps, cell area -13.5 um2) and no
recording run was made, since a release run may not write them. No ECO
script or patch became unneeded with this build, so none was set aside.
