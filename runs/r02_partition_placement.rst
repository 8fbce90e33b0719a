=====================================
R02 Partition placement, scan enable
=====================================

Run
===

``make swa_part-timing`` at TILE_ROWS 8 and then 6 (commits bb16670 and
b65c6d5): floorplan, grid, scan swap, global placement, repair, detailed
placement, slow-corner timing with ideal clocks, 5% derates and 30 ps of
setup uncertainty.

Diagnosis
=========

The first placement reported a setup WNS of -2,000 ps and a TNS of
-7,586 ns. Every failing path started at scan_en. The flow SDC gave scan_en
a 600 ps input delay at the 1 ns core period, and repair built chains of
about 17 BUFx16f from the port to each scan-flop SE pin, clock-gate SE pin
and macro chip enable. scan_en switches only between shift and capture, so
a core-cycle budget does not describe it.

Fix
===

The flow SDC bounds scan_en to half a shift period (5 ns) and drops its
hold check, with the reason written above the exception. The func and
capture SDCs hold scan_en low at the port, since a low SE stops no clock
gate.

Result
======

The figures before and after the fix are given below.

=========================  ==========  ==========  ======  ===========
Run                        WNS ps      TNS ps      cells   utilization
=========================  ==========  ==========  ======  ===========
8 rows, scan_en at 1 ns    -2,000.5    -7,586,045  37,434  48.6%
6 rows, scan_en bounded    +2.1        0           34,927  48.4%
=========================  ==========  ==========  ======  ===========

The worst paths after the fix end at u_mbist/mismatch[4] (+2.1 ps),
u_window/p_halo_value[98] (+4.0 ps) and u_loader/in_space (+6.6 ps). Hold
before the clock tree is -6.8 ps. SLVT is 0.0% of cells and LVT 14.3%.
The core is 96.336 x 192.240 um inside a 100.656 x 196.560 um die.
