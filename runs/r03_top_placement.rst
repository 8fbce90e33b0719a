============================
R03 Top floorplan and timing
============================

Runs
====

``make swa_top-timing`` in eight rounds between commits d2ef22f and 43dfaa2,
each on the placed partition's abstract and slow timing model, with the
slow corner, ideal clocks, 5% derates and the clock uncertainties. The
figures come from the functional view (scan selects held low) and equal
those of the flow SDC.

Diagnosis and fixes
===================

The first placement reported a WNS of -1,315 ps. The partition's timing
model had been written before its clock tree and carried the unbuffered
clock net as 1.5 to 4.7 ns of macro clock latency. The pre-tree views now
set that latency to zero, which holds while the top is also timed with
ideal clocks.

With that, the WNS was -735 ps. The hclk registers were timed on clk as
well through the free hclk multiplexer, so the AHB outputs met a 1.1 ns
budget inside a 1 ns crossing bound, and the multiplexer got a gating
check. The flow SDC now holds the multiplexer and reset-bypass selects low
(commit d2ef22f), which left -284 ps.

The next worst paths ran across the row. Synthesis had merged the
per-lane registers, so one flop drove the tag of all eight lanes, and the
placer had put the top's cells into the first channels, since nothing kept
them in the strips. The fixes were these:

* Per-lane registers are kept one per lane (keep on the flops of wires
  marked keep, flow/synth.tcl).
* Exclusive fences hold each lane's input registers above its partition
  and its retiming registers below it, the sequencer, crossings and
  controls in a 200 um band in the middle of the north strip, and the
  register file at the west end. Soft blockages keep the channels free.
  The global placer diverges with the fences in place (GPL-0304), so they
  are lifted for global placement and restored before legalisation.
* The busy join, the retiming resets, the stride and the BIST start are
  registered per lane, in_ready selects between two values formed ahead
  of the late accept, and the event counters count a registered event
  (commit 4078773).

Result
======

The worst slack of each round is given below.

=====  ===========================================  ==========  ==========
Round  Change                                       WNS ps      TNS ps
=====  ===========================================  ==========  ==========
1      first placement                              -1,315      --
2      pre-tree model latency zeroed                -735        -34,000
3      hclk multiplexer select held in the flow     -284        -4,126
4      fences, per-lane registers, channels         -319        -5,289
5      registered joins across the row (R10)        -1.1        -1.1
=====  ===========================================  ==========  ==========

The last path runs from in_valid (500 ps budget) through the accept to
lane 0's valid register, 445 um away. u_part1/bist_start meets by 0.09 ps,
and one net in the register file misses its slew limit by 17 ps. The top
has 9,974 cells after placement, 14.8% LVT and 0.3% SLVT; the strips hold
5,811 cells in the north and 4,171 in the south, the channels 75.
