=====================================
R10 Top routed to GDS, first sign-off
=====================================

Run
===

The top from synthesis on the partition views of R09 (commits up to
19ba1e6, THREADS = 8): tree, global and detailed routing, final database
and GDS, then `signoff run signoff/swa_top.toml` (SIGNOFF FAIL, 20 checks
passed).

Tree
====

Three trials on the same placement, each a full tree stage, are listed
below. Slack is from the flow's own report at the tree (placement
parasitics).

========================================  =========  ========  ==============
Tree stage                                Setup SS   Hold FF   Hold buffers
========================================  =========  ========  ==============
R07: fences kept, BUFx2 for hold          -119.5 ps  -104.6    13.1% (capped)
Fences lifted, HB1 to HB4 for hold        -118.6 ps  -3.8      15.5%
Also gate clone merged into its original  -75.6 ps   -115.6    10.3%
========================================  =========  ========  ==============

The exclusive strip fences kept the tree's and the hold repair's buffers
out of the strips. With the fences lifted and the delay cells free, the
hold repair met hold at FF within 4 ps, at 15.5% of cell area. The tree
builder cloned group 0's gate for the south registers and put 10 delay
buffers ahead of the copy. Merging the copy into its original loaded the
ICGx1 with both trees, the top mean moved to 940 ps before balancing, and
the hold repair stopped with 1,158 endpoints failing, so the second row was
kept for this run.

Routing
=======

Global routing left no overflow. The setup repair of the global-route
stage ran single-threaded for over 15 minutes on 83 endpoints without
ending and was stopped, as in R07. The stage now skips it. Detailed
routing took about 10 minutes at 8 threads and ended with 0 violations.

The flow's figures of the final database (extracted) are listed below.

=====================  ==========
Figure                 Value
=====================  ==========
Setup WNS / TNS, SS    -120.8 ps / -1,527 ps
Hold WNS / TNS, FF     -17.3 ps / -457 ps
Cells                  14,877
Cell area              2,480 um2
Hold buffers           16.7%
=====================  ==========

Sign-off
========

Passed: lock, size, structure, design, placement, bench, parasitics,
corners, coverage, grid, macros, power (303.5 mW), exceptions, constrained,
sdc, mutants, routing, LVS (traced), DRC (0 judged violations, 44
minutes) and goals. The failing checks are listed below with their cause.

=================  ===========================================================
Check              Finding and cause
=================  ===========================================================
gatesim            Every run fails at 1 ns on an assertion in swa_compactor.
                   The top's gate-level runs simulate the partitions as RTL
                   from random starts, and the partitions' rst_n comes from
                   a top register that is random until the first clk edge.
equiv, rtl         64 partition scan_in pins differ: the RTL tied them low
                   and the layout stitched them. Fixed in commit 041cde4.
crossings          In capture mode hresetn reaches the status synchroniser
                   with no entry. Entry added for the test modes.
ir                 VDD 4.80%, VSS 20.83% (bar 2.0%). One feed point per bump
                   stood 23 um from the rail's M8 strap on thin M9. With the
                   bumps modelled as pads on strap crossings, the same layout
                   reads VDD 2.93%, VSS 5.41%.
slack              Setup in func: scan_en reaches u_part7 through a chain of
                   about 50 load buffers (-3.7 ns at SS). Hold in shift and
                   capture: -0.96 ns at SS on the chain hops from core into
                   host registers, whose test clock the tree builder delayed
                   by 45 buffers. Hold in func at FF: -16 ps on scan_in to
                   u_part7.
clocks             Port registers up to 117 ps from the mean at SS (bar 50);
                   clock-pin slew up to 219 ps at TT on a repair buffer that
                   drives host registers.
electrical         Slew up to 1.53 ns on the hclk multiplexer's select,
                   which an INVx1 drives 230 um, and 61 AHB-Lite ports with
                   no buffer.
levels             The partition's passing run predates commit 041cde4.
record             No row for swa_top in runs/signoff.csv yet.
=================  ===========================================================
