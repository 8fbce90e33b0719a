===============================================================================
T27 to T29, R21 and R22: port budgets from the mean arrival, clean run R22
===============================================================================

Runs
====

=====  ===========  ========================================================
Run    Commit       What ran
=====  ===========  ========================================================
T27    3d1d5e2 to   the top from placement on R20's partition (staged, in
       e8a5ec3      the working build folder), THREADS=10: port budgets
                    from the mean arrival as a number in one-corner
                    sessions, the ECO's output-port mend and its slew step
                    on hold cells; then `signoff run signoff/swa_top.toml`
                    without the partition's netlist for gatesim.
T28    c12b796      the top from the ECO stage: the scan inputs' port
                    buffers may grow in the slew step; then
                    `signoff run --only placement,timing --record`.
T29    2d6efef      the top from the ECO stage: a drive buffer behind a
                    hold cell over the slew limit, and a third ECO round.
R21    74128f5      `make signoff THREADS=10 RELEASE=1` from a fresh clone
                    with an empty build folder and an empty HOME; lost
                    when its machine was shut down.
R22    29aab97      the same on a new machine, from a fresh clone of
                    29aab97 (74128f5 and a change to documents only).
=====  ===========  ========================================================

Port budgets against R20's database
===================================

R20 failed setup in func at SS (-8.0 ps, in_valid into lane 0's valid
register) and hold in shift at FF (-12.0 ps, in_valid into
u_sequencer/image_open and lane 4's lane_data registers). T26 had read the
hold of lane_data[304] at +45.1 ps without derates and -9.9 ps with them.

The port delays named as their reference the clock pin of the register
nearest the mean (at_mean_arrival), in R20 u_retime/out_entry[642] at SS
and out_entry[922] at FF, south retime registers. Their clock path shares
only the clk port and the root buffer with the north port registers, so
the 5% derates of the reference's whole latency fell on every north port
path, on top of the port register's own. The neighbour's launch register
is not on this tree.

3d1d5e2 makes the outside edge the ideal clock edge plus the mean arrival
(mean_clock_arrival) in every session with one corner, as sign-off times.
Sign-off's own timing script, pointed at the new SDC and run on R20's
database (no rebuild), read::

  func    SS  setup  -8.0 -> +4.1 ps   (stagger count into a group gate's ENA)
  shift   FF  hold  -12.0 -> +7.7 ps
  func    FF  hold   +1.2 -> -8.7 ps   (out_entry[473], 173 outputs under 0)
  capture FF  hold   +2.9 -> -10.6 ps  (out_entry[473], 268 outputs under 0)

Every input moved by +33.7 ps at FF and +55.9 ps at SS, setup and hold
alike, and every clk output by -33.7 and -55.9 ps: the south outputs'
reconvergence credit against the south reference register was gone.
`signoff run --only timing` on R20's database with the new SDC passed
sdc (30 of 30, the budgets against the mean), clocks, constrained and
exceptions, and failed slack only on those output holds.

The ECO could not mend an output port. 914d1d1 and e8a5ec3 put its hold
cells ahead of the port's single buffer or inverter, which stays the
port's driver; on R20's database at FF out_entry[473] went from -8.7 to
+10.9 ps with two HB1xp67.

The flow's sessions load two corners and a port delay has one value, so
there the reference register stays, and the inputs get the derate of its
latency back (the slow mean's 5% on -max, the fast mean's on -min). The
outputs keep the reference's timing, since their reconvergence credit
already makes them look better than the mean; the ECO, one corner a
session, mends what is short.

T27
===

Global route read setup +10.6 ps at SS (R20: -7.8) and hold +10.0 ps at
FF (R20: -14.4), with 1,121 hold buffers, 4.96% of the cell area (R20:
1,546, 6.72%). The ECO put 1,165 delay cells in, most of them ahead of
south outputs (func at FF: 831 endpoints under 8 ps, worst -8.4 ps before
and +8.0 after; shift at FF: worst -32.8 before, +8.0 after). The trim
swapped 38 cells, latest port register 49.6 ps after the mean.

`signoff run signoff/swa_top.toml` on T27 (25 passed):

- slack passed in every mode and corner: setup +2.75 ps at SS in func
  (u_stagger/count[0] into group 0's gate enable), +20.3 ps on in_valid
  into u_sequencer/col[1]; hold +8.0 ps at FF; the check failed only on
  the two pending rows, under which nothing failed any more.
- electrical: one pin, u_part7/scan_in[2], 327.1 ps against 320, driven
  by the BUFx4f port buffer of scan_in[2] down the east channel; the
  slew step had left it, as every port's buffer.
- record: cell area 2,379.1 um2 against 2,326.4, excepted endpoints 834
  against 828.
- gatesim failed from seed 3 in the synthesised configuration, with
  swa_credit.sv's range assertion in u_part5 at the first edge. The run
  was given no part_model, so the partition's RTL stood in, whose
  reset register had kept its random start: the partition's rst_n was 0
  from time zero and an event-driven model saw no falling edge. make
  signoff gives the partition's final netlist, whose models the sign-off
  command starts with its resets applied. Not pursued further.
- levels failed: the working folder's partition sign-off predates
  6c50c27's comment in rtl/swa_fanout.sv.
- DRC 0, clocks, IR, power, lvs, routing passed.

Flat timing on T27 (checks/flat_timing.tcl) passed in all six sessions:
func setup +2.8 ps at SS, hold +3.6 ps at FF; shift +35.0 ps and +5.9
ps; capture +3,024.7 ps and +3.6 ps, with the means taken from T27's
sign-off (clk 773.2 ps at SS and 473.4 ps at FF in func). hold_buffers:
5.85% (1,531 cells, 138.9 of 2,376.4 um2).

The 834 excepted endpoints against 828: an STA session on R18's and
R20's databases listed the endpoints of set_max_delay -from {test_mode
scan_en} in func; both lists hold only outputs of the scan enable tree's
buffers, whose loads are held by case analysis in func, and R20 has two
more of them (scan_enable_u_part3_north_14, u_part4_north_13 to 15, and
select_run_2_0 for R18's scan_enable_u_part0_north_5, u_part4_north_12
and u_hclk_mux/load_slew1110), in each of the three modes. The
exceptions reach no other endpoint.

T28
===

The slew step upsized the port buffer of scan_in[2] from BUFx4f to
BUFx24. `signoff run --only placement,timing --record` on T28 wrote the
top's figures to runs/signoff.csv (cell area 2,379.43 um2, excepted
endpoints 834, setup +2.75 ps, hold +8.0 ps). Electrical failed on
u_part7/scan_in[5], 407.8 ps, driven by hold_eco_shift4753, an HB1xp67
of the second round's mend, which comes after that round's slew step:
u_part7's east edge faces a 2 um gap without rows, so a cell meant for
one of its pins is legalized north of the partition and drives about
70 um.

T29
===

2d6efef runs the slew step from the second round on, and a hold cell over
the limit keeps its delay with a BUFx12f beside it driving its loads;
ECO_ROUNDS is 3. The ECO's log::

  round 2: slew driver scan_hop_delay_6_1 HB1xp67_ASAP7_75t_R keeps its delay, BUFx12f_ASAP7_75t_R added behind it
  round 2: slew driver host_input_26562110 BUFx4f_ASAP7_75t_R -> BUFx24_ASAP7_75t_R
  round 2: delay cells added: 62
  round 3: slew driver hold_eco_shift4754 HB1xp67_ASAP7_75t_R keeps its delay, BUFx12f_ASAP7_75t_R added behind it
  round 3: delay cells added: 2

The ECO added 1,167 delay cells in all; at FF the worst hold after it was
+8.1 ps in func, +8.0 in shift and capture. `signoff run --only
placement,timing` on T29 passed placement, parasitics, electrical (no pin
over the limit), slack, corners, clocks, constrained, exceptions and sdc;
electrical and slack failed only on their pending rows. Setup +2.748 ps,
hold +8.043 ps, cell area 2,380.1 um2 (within 2% of T28's record),
excepted endpoints 834. signoff/pending was emptied (74128f5), and the
clean run R21 started from a fresh clone of that commit.

R21
===

R21 started at 06:30 from a fresh clone of 74128f5. The partition's build
had ended and its sign-off and the top's build were running when the
machine was shut down; its build folder and logs were lost with it. It
decided nothing and is kept as a row.

R22: the clean run of 29aab97
=============================

`make signoff THREADS=10 RELEASE=1` in one piece, on a new machine with 15
cores at 2.0 GHz, from a fresh clone of 29aab97 with an empty build folder,
in a shell with only PATH, FLOW_HOME, PYTHON_EXE, LANG and an empty HOME,
from 07:32 to 11:36 (4 h 4 min). A CI run of the same commit ran beside it
for 10 minutes. The target ended with status 0.

=====================  ======  ======  ==========================================
Step                   start   end     result
=====================  ======  ======  ==========================================
swa_part build         07:32   08:57   RTL to GDS and views
swa_part sign-off      08:57   09:30   SIGNOFF PASS, 29 passed (--release)
swa_part shift         09:30   09:50   power and IR pass
swa_top build          08:57   10:27   RTL to GDS
swa_top sign-off       10:27   11:21   SIGNOFF PASS, 30 passed (--release)
swa_top shift          10:27   10:49   power and IR pass
scan-sim, xcheck       10:27   11:22   pass, and their bad cases fail as meant
checks                 11:21   11:27   pass
checks-bad             11:27   11:35   all 10 bad cases fail as meant
=====================  ======  ======  ==========================================

The partition's figures equal R18's and R20's to the last digit (setup
+8.211 ps, hold +6.64 ps at FF, 6,397.7 um2, 36.842 mW, shift 9.617 mW).

swa_top, the sign-off's last line::

  SIGNOFF PASS swa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and its worst items::

  setup/func/SS   +0.002137 ns  u_stagger/count[0] to u_stagger/g_group[0].u_gate/u_icg/ENA
  hold/func/FF    +0.008084 ns  u_fanout/lane_data[575] to u_fanout/lane_data[574]/SI
  hold/shift/FF   +0.008083 ns  in_data[238] to u_fanout/lane_data[238]/D
  output_hold/capture/FF +0.008185 ns  u_retime/out_entry[332] to out_entry[332]
  removal/func/FF +0.014279 ns  g_retime_reset[3].rst_n_q to u_retime/g_lane[3].valid_q/RESETN
  output_setup/shift/SS +0.026593 ns  u_status_sync/host_word[148] to hrdata[4]
  port_skew/func/SS/clk  0.046203 ns (at most 0.05), u_fanout/lane_data[549] at 0.7276, mean 0.7738
  port_skew/func/SS/hclk 0.049712 ns (at most 0.125)
  slew/func/TT    30.145 ps (at most 60)
  drop/VDD 1.6666 %, drop/VSS 1.885 % (at most 2), 309.2 mW
  shift: drop/VDD 0.19071 %, drop/VSS 0.12771 %, 3.459 mW

Other figures: setup at TT +170.3 ps and FF +249.8 ps in func; hold at SS
+22.5 ps in func and +17.9 ps in shift and capture; recovery +121.2 ps;
electrical no pin over the limit (worst slew 279 ps on output_port_28/A
at SS); DRC 0 on the deck's 258 rules, router 0; 15,491 placed cells,
2,381.6 um2, 84.0% utilization; excepted endpoints 834 as recorded;
gatesim 24 of 24 with the partitions' final netlists (window latency 8).
The ECO added 1,192 delay cells in three rounds (1,116, 76, 0), and the
trim made 39 swaps, its latest port register 50.3 ps after the mean by
its own count (sign-off: 46.2 ps at SS against its mean).

Own checks::

  VT MIX CHECK PASSED: swa_part, 43298 standard cells, RVT 84.86%, LVT 14.89%, SLVT 0.25% (bar 32%)
  HOLD BUFFER CHECK PASSED: swa_part, 6047 hold buffers, 437.8 of 6396.7 um2, 6.84% (bar under 8%)
  OUTLINE CHECK PASSED: swa_part, core 96.34 x 192.24 um, height/width 1.996 (target 2.0), utilization 52.2% (target 53% +-3)
  VT MIX CHECK PASSED: swa_top, 15491 standard cells, RVT 83.25%, LVT 16.22%, SLVT 0.54% (bar 32%)
  HOLD BUFFER CHECK PASSED: swa_top, 1550 hold buffers, 140.5 of 2378.8 um2, 5.91% (bar under 8%)
  OUTLINE CHECK PASSED: swa_top, core 886.90 x 216.00 um, height/width 0.244 (target 0.25), channels 11.66 to 11.66 um (at most 12)
  FLAT TIMING CHECK PASSED: func slow ... setup slow WNS 2.1 ps TNS 0.0 ps
  FLAT TIMING CHECK PASSED: func fast ... hold fast WNS 3.6 ps TNS 0.0 ps
  FLAT TIMING CHECK PASSED: shift slow ... setup slow WNS 26.6 ps TNS 0.0 ps
  FLAT TIMING CHECK PASSED: shift fast ... hold fast WNS 5.9 ps TNS 0.0 ps
  FLAT TIMING CHECK PASSED: capture slow ... setup slow WNS 3025.0 ps TNS 0.0 ps
  FLAT TIMING CHECK PASSED: capture fast ... hold fast WNS 3.6 ps TNS 0.0 ps
  scan: 8 chains, 952051 bits, PASS (878828 group clock checks)
  XCHECK PASSED

Every flat timing session found 808 of 808 loaded partition input nets
with their inner wire and no loaded net without wire. The port budgets'
mean arrivals read from the top's sign-off (ps): func clk 773.802 at SS
and 473.724 at FF, hclk 393.815 and 259.728; shift 764.790 and 459.808;
capture 776.386 and 474.164.

Hand-off
========

`make handoff` in the clone after the run (11:47 to 11:52) gathered 35
files, 761 MB. The build redraws doc/images/swa_top_routed.png in the
checkout; the picture was copied into the repository and the checkout
restored before the hand-off, so the manifest reads not dirty. The
manifest's header and file list, as flow/handoff_folder.py wrote them
(sizes in bytes; the checksums are in the folder's MANIFEST.tsv)::

  # commit 29aab97e2baca91434e8bcde3c040f663b937ff6
  # dirty no
  # build /work/clean22/build
  path  bytes  source
  gds/swa_part.gds  81533534  build/swa_part/final.gds
  gds/swa_top.gds  179622652  build/swa_top/final.gds
  ir/ir_swa_part_dense_VDD.png  30870  build/signoff/swa_part/ir/VDD.voltage.csv
  ir/ir_swa_part_dense_VSS.png  30910  build/signoff/swa_part/ir/VSS.voltage.csv
  ir/ir_swa_part_shift_VDD.png  37285  build/signoff/swa_part_shift/ir/VDD.voltage.csv
  ir/ir_swa_part_shift_VSS.png  37960  build/signoff/swa_part_shift/ir/VSS.voltage.csv
  ir/ir_swa_top_dense_VDD.png  39658  build/signoff/swa_top/ir/VDD.voltage.csv
  ir/ir_swa_top_dense_VSS.png  29875  build/signoff/swa_top/ir/VSS.voltage.csv
  ir/ir_swa_top_shift_VDD.png  31141  build/signoff/swa_top_shift/ir/VDD.voltage.csv
  ir/ir_swa_top_shift_VSS.png  29103  build/signoff/swa_top_shift/ir/VSS.voltage.csv
  netlist/swa_part.v  18745757  build/swa_part/final.v
  netlist/swa_top.v  38645499  build/swa_top/final.v
  scan/scan_tables.rst  12129  build/swa_top/3_4_scan_chains.rpt
  scan/swa_part_scan_chains.rpt  1245  build/swa_part/3_4_scan_chains.rpt
  scan/swa_top_scan_chains.rpt  9119  build/swa_top/3_4_scan_chains.rpt
  sdc/swa_part_capture.sdc  957  sdc/swa_part_capture.sdc
  sdc/swa_part_common.sdc  4170  sdc/swa_part_common.sdc
  sdc/swa_part_func.sdc  957  sdc/swa_part_func.sdc
  sdc/swa_part_shift.sdc  834  sdc/swa_part_shift.sdc
  sdc/swa_top_capture.sdc  1168  sdc/swa_top_capture.sdc
  sdc/swa_top_common.sdc  11421  sdc/swa_top_common.sdc
  sdc/swa_top_func.sdc  3336  sdc/swa_top_func.sdc
  sdc/swa_top_shift.sdc  1940  sdc/swa_top_shift.sdc
  spef/swa_part.spef  76018000  build/swa_part/final.spef
  spef/swa_part_FF.spef  76016254  build/signoff/swa_part/parasitics/FF.spef
  spef/swa_part_SS.spef  76016254  build/signoff/swa_part/parasitics/SS.spef
  spef/swa_part_TT.spef  76016254  build/signoff/swa_part/parasitics/TT.spef
  spef/swa_top.spef  43349997  build/swa_top/final.spef
  spef/swa_top_FF.spef  43349987  build/signoff/swa_top/parasitics/FF.spef
  spef/swa_top_SS.spef  43349987  build/signoff/swa_top/parasitics/SS.spef
  spef/swa_top_TT.spef  43349987  build/signoff/swa_top/parasitics/TT.spef
  views/swa_part.lef  60580  build/swa_part/views/swa_part.lef
  views/swa_part_fast.lib  348958  build/swa_part/views/swa_part_fast.lib
  views/swa_part_slow.lib  350003  build/swa_part/views/swa_part_slow.lib
  views/swa_part_typical.lib  349487  build/swa_part/views/swa_part_typical.lib

R22 decided the release: both levels pass sign-off with --release from
one clean rebuild, every own check passes, and signoff/pending is empty.
