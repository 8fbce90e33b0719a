=======================================
R11 Top tree rework and second sign-off
=======================================

Run
===

The top from synthesis after the RTL change of commit 041cde4 (the
partitions' scan ports chained in the RTL), with the tree and grid
changes of commits e18c88d and 18f3759, THREADS = 6, then `signoff run
signoff/swa_top.toml --record`. The partition's full sign-off was repeated
on the same RTL first: SIGNOFF PASS, 28 checks passed.

Changes
=======

The changes against R10 and what each was meant to mend are listed below.

==============================  ===============================================
Change                          Reason in R10
==============================  ===============================================
Buffer at the clock port,       Group gates' outputs at 278 ps at SS; now
ICGx4 group gates               220 ps.
Leaf balance, three rounds      Leaves spread 250 ps at SS and port registers
                                sat up to 117 ps from the mean.
Delay chain ahead of the host   45 delay buffers put the host registers about
clock's test input removed      1 ns after the core registers in shift.
scan_en chain removed, net      50 load buffers in series from scan_en to
buffered again by gain          u_part7 (1.8 ns at SS).
M8 and M9 2 um every 12.5 um    Static drop 2.9% VDD, 5.4% VSS with 1.6 um
                                straps every 25 um.
==============================  ===============================================

Flow figures
============

The flow's own reports of each stage are listed below (setup at SS, hold
at FF).

===========================  ==========  ===========  ========  ========
Stage                        Setup WNS   Setup TNS    Hold WNS  Hold buf
===========================  ==========  ===========  ========  ========
Tree (placement RC)          -95.6 ps    -0.84 ns     -1.6 ps   11.5%
Global route, before repair  -271.5 ps   --           -9.8 ps   11.5%
Global route, after repair   -151.8 ps   -27.6 ns     +10.0 ps  13.2%
Final (extracted)            -161.3 ps   -23.5 ns     -6.6 ps   13.2%
===========================  ==========  ===========  ========  ========

The tree's leaves came within 35 ps of each other at SS when balanced,
and the registers spread 134 ps at SS after the repairs (R10: 212 ps).
Detailed routing took about 12 minutes at 6 threads and ended with 0
violations. Cells 17,444, cell area 2,451 um2. The gain buffering added
about 3,600 buffers across the design, and the later slew repair built a
new daisy chain on scan_en, so that change did not hold.

Sign-off
========

The command printed "SIGNOFF FAIL swa_top (not signed off): 24 passed;
failed: gatesim, ir, slack, clocks, electrical". Passed among others:
equivalence and the RTL check (the partitions' scan pins now match),
crossings (13 items), levels, routing (0 violations), DRC (0 judged
violations, 45 minutes), LVS (traced) and power (304.3 mW). The figures
against R10 are listed below.

==========================================  ==============  ==============
Sign-off figure                             R10             R11
==========================================  ==============  ==============
Setup, func SS (scan_en to u_part7)         -3,715 ps       -3,486 ps
Hold, func FF                               -16.3 ps        -0.8 ps
Hold, shift SS / FF                         -956 / -597 ps  -73 / -44 ps
Hold, capture SS / FF                       -956 / -597 ps  -53 / -44 ps
Port-register skew, func SS                 117 ps          78 ps
Clock skew, SS                              1,011 ps        160 ps
Clock latency, SS                           904 ps          792 ps
Cells / cell area                           14,888 / 2,481  17,455 / 2,451
==========================================  ==============  ==============

Each failing item stands in signoff/pending with its cause. The scan
shift simulation passed on the final netlists of both levels (952,585
bits, 879,308 group clock checks). The own checks on the final database
read SLVT 0.58% (pass), hold buffers 13.17% (fail, bar under 8%), core
0.244 high per wide and channels 11.66 um (pass).

The IR check of the full run failed to read its VDD feed points: they had
been written from R10's grid. Written again from this grid, a separate
`signoff run --only power,ir` gave VDD 2.07% and VSS 4.81% against 2.0%, worst at the north strip's east
end, where the VSS M8 strap stops 8 um short of the core edge.

The project's flat timing (checks/flat_timing.tcl: the top and eight
partition netlists with their parasitics, one corner a session) failed in
every mode. The figures are listed below.

=======  ================  ================  =================================
Mode     Setup WNS, SS     Hold WNS, FF      Worst path
=======  ================  ================  =================================
func     -3,407.3 ps       -11.4 ps          scan_en to a partition gate's SE;
                                             out_entry[282] at its port
shift    -2,147.6 ps       -100.0 ps         scan_en; hready to the register
                                             file
capture  +5,323.0 ps       -44.2 ps          host to core chain hop
=======  ================  ================  =================================

It also reports 877 partition input nets without their inner wire, since
the partition's SPEF does not annotate the net from each input pin to its
first cell.
