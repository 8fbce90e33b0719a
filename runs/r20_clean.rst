==================================================================
T23 to T26, R19 and R20: the lanes' registers moved, clean run R20
==================================================================

Runs
====

=====  ===========  ========================================================
Run    Commit       What ran
=====  ===========  ========================================================
T23    6c50c27      the top on R18's partition (its clean build folder
                    copied), THREADS=10, from synthesis: the lanes' valid
                    and tag registers in the middle fence.
T24    6c50c27+     T23's placement with a tree-stage trial (repeaters
                    ahead of far runs of split leaves), from the tree
                    stage; the trial was not committed.
T25    4beae40      the top from placement: the slew limit on every pin
                    (2ec888d), placement stages stamping the common SDC
                    (629b690), the trim's setup guard (de3abd5), the
                    stitch's trace through buffers (4beae40).
R19    4beae40      `make signoff THREADS=10 RELEASE=1` from a fresh clone,
                    started 00:50 and stopped at 01:36 in the partition's
                    flow, when T25 showed the tree stage's fault.
T26    04093fe      the top from the tree stage: each run of a split leaf
                    fed from the nearest tree buffer.
R20    04093fe      `make signoff THREADS=10 RELEASE=1` from a fresh clone
                    with an empty build folder and an empty HOME, from
                    01:38.
=====  ===========  ========================================================

Slack in T23 to T26 is an STA session's on the trimmed database, with the
func SDC and the slow corner alone, as sign-off times it; hold is the ECO
stage's reading after its reroute.

T23: the lanes' valid and tag registers in the middle
=====================================================

R18 failed setup in func at SS on two paths of about 400 um into lane
registers at the ends of the row: in_valid to lane 0's valid register
(-12.4 ps) and the sequencer's tag to lane 7's tag_q[12] (-12.1 ps).
An STA session on R18's database read the setup slack from those
registers' outputs into their partitions (on the partitions' timing
views) at 373 to 540 ps. The in_valid path also ran out and back: its
AND3x4 stood at x = 542 um, 100 um east of the port, before the run west
to lane 0.

6c50c27 takes u_fanout/g_lane out of the lane registers, so the middle
fence (u_fanout/*) takes the valid and tag registers, and clocks the tag
registers late with the sequencer that feeds them. The middle fence
went from 2,424 cells (308.7 um2) to 2,784 (357.7 um2) of 864.1 um2.

Placement read +8.3 ps (R18: +2.4 ps) and global route -229.6 ps on a
scan hop into lane_busy[2]/SI and -68.9 ps on u_sequencer/col[3]. After
the ECO and trim::

  u_fanout/lane_data[127]$_DFF_P_/D    -12.90 (VIOLATED)
  u_fanout/lane_data[128]$_DFF_P_/D     -8.45 (VIOLATED)
  u_fanout/lane_data[135]$_DFF_P_/D     -8.01 (VIOLATED)
  u_stagger/g_group[0].u_gate/u_icg/ENA +8.50
  u_fanout/g_lane[7].valid_q$_DFF_P_/D  +30.23

No valid, tag or sequencer register was among the failing endpoints. The
ECO's hold at FF after its reroute: func -1.65 ps, shift -4.51 ps,
capture -1.70 ps, all on the same three lane_data registers.

The three registers share one clock leaf, leaf_run_22279_1, which the
tree stage's long-leaf split had placed 140 um from its leaf buffer
(wire1940), with one wire between them that took 65 ps at SS. Wire delay
is the same at both corners, while cell delay falls by about 45% at FF.
After the leaf balance at SS, the leaf therefore read 788 ps like its
neighbours at SS but 512 ps against their 452 to 469 ps at FF. The ECO's
hold mend at FF gave each path a third hold cell, leaving setup at
+8.5 ps or more. The trim then found the leaf 50.3 ps after the port
registers' mean at FF and swapped three of its delay buffers to faster
Vt to reach 45 ps, which moved its clock earlier at SS as well and took
setup to -12.4 ps.

T24: repeaters ahead of far runs (not kept)
===========================================

A trial in the tree stage fed each run of a split leaf that sat more than
40 um from its leaf buffer through a BUFx12f repeater every 40 um: 96
repeaters on 73 runs. The lane_data registers passed (+12.7 ps), but the
latest leaves grew later and the rest were balanced up to them:
u_stagger/g_group[0].u_gate/u_icg/ENA went to -0.98 ps in func at SS, and
hold in shift at FF to -3.18 ps on out_entry[295] (17 endpoints under 0).
The trial was dropped.

On T24's database, an STA session read a BUFx3 driving 320 um into
u_part7/in_tag[2] with 1.6 ns of slew at the pin (+1.8 ps of setup on the
partition's view). Placement had left the net unbuffered. A partition's
timing view gives its input pins no slew limit, so neither repair nor the
electrical checks held those nets. With `set_max_transition 320
[current_design]` added, 40 partition pins read over the limit, most of
them in_tag pins, and u_part5/test_mode and u_part7/scan_in[0..2] as
well. 2ec888d puts that limit into the top's common SDC.

The placement stages stamped only the flow SDC, not the common SDC that it
sources, so 2ec888d alone redid the tree stage onward on the old
placement; 629b690 makes them stamp both. de3abd5 makes the trim keep a
leaf within 48 ps, rather than its 45 ps target, while the registers
behind it have under 15 ps of setup.

T25: the slew limit, from placement
===================================

With the limit in the SDC, placement's repair buffered the nets into the
partitions' pins, among them the RTL's hop from scan_in[0] to u_part7,
and the stitch stage's trace stopped at that buffer (chain 0: 0 flops).
4beae40 lets the trace pass a single buffer, as it passed the hop delay
cells. Global route then read -210.1 ps on the scan hop into
lane_busy[2]/SI and -65 ps on the lane valid registers of lanes 5 to 7.
After the ECO, the same three registers as T23 failed, now on hold:

========  ======  ==============  ==============  ===============  ==============
mode      corner  hold before     hold after      setup before     setup after
========  ======  ==============  ==============  ===============  ==============
func      FF      -47.23          -11.84
func      SS      -34.86          +13.86          +18.10           -0.34
shift     FF      -51.03          -16.64
capture   FF      -45.00          -10.89
========  ======  ==============  ==============  ===============  ==============

The ECO's setup guard stopped its hold mend on lane_data[127], [128] and
[135], whose leaf (leaf_run_22457_1) the trim found 68.0 ps after the port
registers' mean at FF. The path of its clock in the tree stage's database:
wire2120 at x = 184 um, clkbuf_leaf_5 at 50 um, wire2118 (the leaf
buffer) at 53 um, then the run's delay buffers at 195 um, beside the three
registers at 190 to 201 um. The cluster held one register at 55 um and
three at 190 to 201 um, so the clock went 133 um west and 141 um back.

T26: runs fed from the nearest tree buffer
==========================================

04093fe feeds each run copy of a split leaf from the nearest of its leaf
buffer and the three buffers above it (120 runs moved). On the tree
stage's database, with placement parasitics, lane_data[127], [128] and
[135] read 14.6 ps early at FF against their SS offset, like their
neighbours (13.5 to 19.7 ps), where T25's leaf had read 68 ps late. The
spread of that figure over all 576 lane_data registers was still -43.0
to +28.7 ps, the late end on lane 4 (lane_data[288] to [345]).

ECO (before the trim):

========  ======  ==============  ==============  ===============  ==============
mode      corner  hold before     hold after      setup before     setup after
========  ======  ==============  ==============  ===============  ==============
func      FF      -24.81          +1.16
func      SS      -17.78          +13.51          +11.86           +2.00
shift     FF      -61.71          -11.92
capture   FF      -46.51          +3.25
========  ======  ==============  ==============  ===============  ==============

Shift at FF failed on 23 endpoints, lane 4's lane_data[288] to [307]
among them, where the setup guard stopped the mend. After the trim (34
swaps, latest port register 47.7 ps after the mean), STA sessions on the
trimmed database, one mode and corner each:

* func, SS, setup: -9.2 ps on in_valid to lane 0's valid register,
  -3.3 ps on u_sequencer/tile_row[1], -2.6 ps on lane_data[307]. The
  valid path now carries a hold cell of the ECO's func mend
  (hold_eco_func4153, HB2xp67, 91.8 ps at SS), and its AND3x2 drives
  seven loads with 145 ps of slew; the trim also swapped the capture
  leaf's buffers to faster Vt.
* shift, FF, hold: -9.9 ps on lane_data[304], 12 endpoints in lane 4.
  (The session read the slow view of the partition at FF; its misses on
  the partitions' bist_start pins are that session's, not the design's.)

Read with the derates set to 1.0, the hold of lane_data[304] in shift at
FF is +45.1 ps; with the 5% derates it is -9.9 ps. The launch is at the
reference register that sign-off chose for shift, u_core_reset/stage1,
whose clock leaves the common path at the root and runs through the
tree builder's chain of delay buffers (delaybuf_*_clk), while the
capture runs through the stagger gate of group 0. The two paths share
only the clock port and the root buffer, so clock reconvergence
pessimism removal gives almost nothing back, and 55 ps of the hold
budget goes to the derates on about 430 and 550 ps of unshared clock
path. Every lane_data path carries two or three HB4xp67 hold cells for
this (about 75 ps at FF and 230 to 330 ps at SS), which leaves its setup
at SS at a few tens of ps or less. A leaf that sits 10 ps later at FF
than its SS offset predicts then needs a further hold cell, which breaks
setup; the tree builds its leaves of long wires in the narrow north strip,
and wire delay does not scale between corners as cell delay does.

R20: the clean run of 04093fe
=============================

`make signoff THREADS=10 RELEASE=1` in one piece, from a fresh clone of
04093fe with an empty build folder, in a shell with only PATH, FLOW_HOME,
PYTHON_EXE and an empty HOME, from 01:38 to 03:39 (2 h 1 min). T26 ran
beside it in the work build until 02:09. The target failed on the steps
swa_top and checks.

=====================  ======  ======  ==========================================
Step                   start   end     result
=====================  ======  ======  ==========================================
swa_part build         01:38   02:22   RTL to GDS and views
swa_part sign-off      02:22   02:39   SIGNOFF PASS, 29 passed (--release)
swa_part shift         02:39   02:47   power and IR pass
swa_top build          02:22   03:00   RTL to GDS
swa_top sign-off       03:00   03:32   SIGNOFF FAIL, 27 passed; failed: slack,
                                       electrical, record
swa_top shift          03:00   03:12   power and IR pass
scan-sim, xcheck       03:00   03:18   pass, and their bad cases fail as meant
checks                 03:32   03:35   fail: hold_buffers, flat_timing
checks-bad             03:35   03:39   all 9 bad cases fail as meant
=====================  ======  ======  ==========================================

swa_part: SIGNOFF PASS, with R18's figures to the last digit (setup +8.211
ps, hold +6.64 ps at FF, 6,397.7 um2, 36.842 mW).

swa_top, the sign-off's lines::

  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 5 pins over; worst u_part7/scan_in[5] 0.3679 ns (at most 0.32), hold_eco_shift4693/Y 0.3606 ns (at most 0.32)
  FAIL  slack        61 of 63 items passed
        fail hold/shift/FF: -0.01202 ns (at least 0), in_valid to u_sequencer/image_open$_SDFFE_PN0P_/D; 23 of 7210 endpoints miss, by 0.104 ns in all
        fail setup/func/SS: -0.008046 ns (at least 0), in_valid to u_fanout/g_lane[0].valid_q$_DFF_P_/D; 4 of 7362 endpoints miss, by 0.01303 ns in all
  FAIL  record       18 of 20 items passed
        fail cell_area_um2: 2391.7, recorded as 2326.4 (within 46.5)
        fail excepted_endpoints: 834, recorded as 828 (within 0.02)

(slew/shift/SS and slew/capture/SS fail on the same pins.) Setup misses
at SS in func: in_valid to lane 0's valid register -8.0 ps, to
u_fanout/in_ready -2.0 ps, to u_sequencer/tile_row[1] -1.5 ps, in_data[307]
to its register -1.5 ps. Hold misses at FF in shift: in_valid to
u_sequencer/image_open -12.0 ps, then lane_data[304], [289], [296], [295]
(-9.8 to -7.7 ps) and 18 more. Other figures: setup TT +137.1 ps, FF
+216.2 ps, shift at SS +55.0 ps, capture +2,971.4 ps; hold in func +13.5
ps at SS and +1.2 ps at FF, capture +2.9 ps at FF; port skew of clk 49.4
ps at SS, 39.5 ps at TT, 43.8 ps at FF, of hclk 48.0 ps; clock-pin slew
29.7 ps; DRC 0 on 414 windows, router 0; IR 1.666% VDD and 1.885% VSS at
309.1 mW, in shift 0.191% and 0.128% at 3.44 mW; 15,345 cells, 2,391.7
um2, 84.0% utilization.

Own checks: vt_mix passes (swa_top SLVT 0.59%), outline and scan_in_select
pass, hold_buffers fails at the top (2,176 cells, 198.6 of 2,389.0 um2,
8.31% against under 8%; the partition 6.84%), flat timing fails in func at
SS (-8.0 ps) and in shift at FF (-12.0 ps) on the sign-off's paths and
passes elsewhere. Scan shift simulation passes on 8 chains, 952,051 bits;
the four-state check passes.

R20 is worse than R18: three sign-off classes fail where R18 failed one,
and the top's hold-buffer share went over its bar. Of the three changes
since R18, the slew limit on the partitions' pins stays (nothing else
checked those nets); the other two moved the misses rather than removed
them. The cause common to the misses at the north ports is the derate
loss described under T26. Next attempts, not tried: bring the port
budgets' reference register and the north port registers onto a longer
common clock path, so that reconvergence pessimism removal gives back
what the derates take; balance the leaves at both corners, not at SS
alone; give the top a slew pass after its ECO, as the partition has.

`make handoff` on R20's build folder (03:42) gathered 35 files (762 MB)
into build/handoff, with a manifest of commit 04093fe marked dirty: the
build redraws doc/images/swa_top_placed.png and swa_top_routed.png, and
the new layout made them differ from the commit. Those two pictures, the
IR maps and doc/scan_tables.rst in the repository are now R20's, taken
from that folder.
