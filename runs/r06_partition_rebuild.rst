======================================
R06 Partition rebuild, second sign-off
======================================

Runs
====

``make swa_part`` from the RTL at commit 2bfe296 with the fixes of run R05
(flow commits 8185eb8, 0cbc6d0, cac843f and fe2fad4), then ``signoff run
signoff/swa_part.toml --only timing,layout``.

Changes
=======

* One 2.16 um grid step between stacked macros. The west column grows to
  113.3 um inside the same outline, and the abstract keeps its size and pins.
* A BUFx2 on each switching input at placement, so that no port net
  reaches logic directly.
* Clock-tree clusters of 16 sinks within 25 um, in place of 20 within 30.
* At global routing, slew repair with a 20% margin, and a last hold repair
  with a 10 ps margin after the second slew repair.

Result
======

Global routing had no overflow (M3 the fullest at 43.6%) and met setup
(+1.6 ps) and hold (+10.0 ps at FF) on its parasitics. Detailed routing
reached 0 violations after 8 passes in 20.5 minutes on 6 threads. The
sign-off command ended with SIGNOFF FAIL on two groups, clocks and
electrical; the other twelve groups of timing and layout passed. The items
that changed from run R05 are listed below.

==========================  ===========================  ===========================
Item                        R05                          R06
==========================  ===========================  ===========================
router violations           5 (M4 spacing)               0
setup WNS, SS               +15.0 ps                     +21.7 ps
hold WNS, FF                -1.2 ps                      +1.8 ps
clock-pin slew, TT          62.0 ps, 8 pins over 60      52.3 ps
ports without a buffer      3                            0
slew, SS                    27 pins, worst 348.8 ps      5 pins, worst 333.3 ps
port register skew, SS      32.5 ps                      51.5 ps, 2 of 383 over 50
==========================  ===========================  ===========================

The partition has 42,270 cells with 6,322 um2 of cell area, a utilization
of 51.5% over the core, and hold buffers of 6.51% of the cell area. Static
IR drop at the workload's power (29.2 mW) is 0.239% on VDD and 0.177% on
VSS against 0.4%.

Left failing
============

Two long nets keep the slew misses: 71 um from
u_compactor/offset_list_q[216] and 87 um from a window-engine OR3 to
u_compactor/window_q[413]. Both passed the 20% margin on global-route
parasitics. The port-skew miss is the pair u_compactor/out_valid and
out_last, clocked 51.5 ps after the register mean at SS (TT and FF pass);
it came with the smaller clusters. Both are to be fixed by an ECO on the
routed database.
