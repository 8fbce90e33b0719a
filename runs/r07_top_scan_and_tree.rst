========================================
R07 Top scan chains and first clock tree
========================================

Runs
====

Stages stitch (flow/scan_stitch_top.py, commit 2bfe296), cts
(flow/cts_top.tcl, commit d574d9d) and groute (commit 147c8e3) of swa_top,
on the placement of run R03 and the routed partition views, then the scan
shift simulation of tests/scan on both netlists (commit c2e4623).

Scan
====

Block chain i runs from scan_in[i] through chain i of u_part7, u_part6 and
so on to u_part0, then through top segment i to scan_out[i]. The 3,231 top
flops are cut into segments of 399 to 407 so that the block chains come to
9,158 or 9,159 flops. Every hop stays in its group or goes to an earlier
one, and no chain ends on a synchroniser's first stage. The stagger counter
and the reset synchroniser are not scanned, because they make the shift
clocks and the reset. The chain trace fails on the unstitched database and
on a copy with two partitions' chain inputs swapped.

The scan shift simulation loads, captures and unloads all eight block
chains through the ports on the top's clock-tree netlist with eight copies
of the partition's final netlist, from every stagger counter state, and
counts one pulse per group in every four clk pulses in the order g0 to g3.
It checked 952,585 bits and passed. With u_part3 and u_part4 swapped in
the expected chain map it fails with 619,428 errors.

Clock tree
==========

The tree runs from clk through the four group gates to the top's
registers and the partitions' clock pins, balanced to the latency of the
partition's timing model (222.9 to 355.3 ps at SS). After padding, every
partition's registers sit -1.7 to +38.9 ps from the top's register mean
at SS. Three trials of the strip skew gave the following figures after
repair.

====================  ============  ==================  ============
Strip skew            Setup WNS ps  Hold WNS slow/fast  Hold buffers
====================  ============  ==================  ============
north late            stopped       -230.1 / -161.3     RSZ-0060
none                  -119.5        -107.8 / -104.6     13.1%
south late            -212.1        -60.5 / -57.1       12.2%
====================  ============  ==================  ============

The hold misses sit on the 620 input registers of the strips, which
capture from ports whose minimum input delay is 0 against the register
mean; the 5% derate on a 495 ps latency at FF costs about 50 ps there.
The plan's north-late strip adds to that miss directly. Global routing of
this tree had no overflow (8.6% usage) but read -230.1 ps of setup and
-146.5 ps of hold at SS before repair. The setup repair on routed
parasitics crashed once in its rerouting and ran past 20 minutes on 34
endpoints the second time, so the stage was stopped and the top has no
routed database yet. The worst setup paths after the tree were scan_out[3]
and scan_out[4] (about -110 ps, the flow SDC's 500 ps output budget at
1 GHz on a chain end 200 um from its port) and the lane valid registers
(-50 to -95 ps, in_valid captured by north registers that the tree made
early). The top's tree, its hold budget at the input ports and the strip
skew remain open.
