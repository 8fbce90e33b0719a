=====================================================================
T27 to T29 and R21: port budgets from the mean arrival, clean run R21
=====================================================================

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
R21    (see below)  `make signoff THREADS=10 RELEASE=1` from a fresh clone
                    with an empty build folder and an empty HOME.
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
