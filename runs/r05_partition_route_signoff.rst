=========================================
R05 Partition routing and first sign-off
=========================================

Runs
====

Stages groute, route, final, gds and handoff (commits 9e3b907 and 8ce1519)
on the tree of run R04, then ``signoff run signoff/swa_part.toml --only
timing,layout``.

Global and detailed routing
===========================

Global routing used M2 to M6 for signals with an adjustment of 0.25 and
found no overflow (M3 the fullest at 44%). Repair on routed parasitics
left 11 slew misses, because repair_design had run before the hold repair;
a second repair_design cleared them but cut the fast hold margin from +9.5
to +2.0 ps. Detailed routing took 35 minutes on 5 threads. Its violations
fell from 12,628 to 5 by the eighth pass and stayed there. All five are M4
spacing markers where two stacked macros abut, for example:

::

  net:bank_rdata[64] inst:u_bitmap/u_macro (18.856,108.000)-(18.880,108.048) on M4

The bottom rd_out pin of the upper macro lies at zero distance from the
obstruction of the macro below, so no routing can clear it.

Sign-off
========

The sign-off command ended with SIGNOFF FAIL: routing, slack, clocks and
electrical failed, and placement, grid, parasitics, corners, power,
macros, ir, exceptions, constrained and sdc passed. Its figures are given
below.

==============================  ==================================
Figure                          Value
==============================  ==================================
setup WNS, func, SS             +15.0 ps
hold WNS, FF                    -1.2 ps on 6 of 18,084 endpoints
clock latency, skew             387.8 ps, 76.0 ps
port register skew              32.5 ps (bar 50 ps)
utilization                     52.3%
cells, cell area                42,170, 6,405 um2
hold buffers                    6.08% of cell area
power, of it macros             29.1 mW, 19.8 mW
static IR drop                  0.245% (limit 0.4%)
router violations               5
==============================  ==================================

Causes and fixes
================

* Routing: the macros of each column are stacked with one macro grid step
  between them.
* Hold at FF: a last hold repair follows the second repair_design at
  global routing.
* Slew at SS, 27 pins up to 349 ps against 320 ps: global-route parasitics
  underestimate these nets, so repair_design runs with a slew margin.
* Port buffers: bist_start, in_valid and scan_en reached logic without a
  buffer, so each switching input gets one at placement.
* Clock-pin slew at TT, 62 ps against 60 ps on 8 pins: smaller sink
  clusters in the tree.

These fixes go into the rebuild of run R06. The GDS of this run holds no
layout for the fakeram macros, since the kit ships none.
