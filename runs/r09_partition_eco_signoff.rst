=======================================
R09 Partition ECO and full sign-off
=======================================

Run
===

The ECO stage (flow/eco.tcl, stage 6_eco) on the routed database of R06,
then the final database, GDS, hand-off views and a full `signoff run
signoff/swa_part.toml --record` at commit 8bb3c53. THREADS = 6 for the
flow.

ECO
===

The edits are those of R08: SDFHx1 to SDFHx2 on
u_compactor/offset_list_q[216], OR3x1 to OR3x2 on u_window/_13666_, and
BUFx8_L to BUFx12f_L on the leaf buffer of u_compactor/out_valid and
out_last. R08 had kept the old wires beside the new guides, and the
router laid every net again over them. This run clears every signal wire
(42,444 nets) and routes the block again on its guides.

==========================  ==========  ==========
Figure                      R06         R09
==========================  ==========  ==========
Detailed route              20.5 min    20.5 min
Router violations           0           0
Setup WNS, SS               +27.6 ps    +25.9 ps
Hold WNS, FF                +1.8 ps     +2.9 ps
Port registers, SS          -21.6 to    -22.0 to
                            +51.5 ps    +49.8 ps
Slew violators, SS          5           0
Cells                       42,270      42,270
Hold buffers                6.51%       6.51%
==========================  ==========  ==========

Sign-off
========

The command printed "SIGNOFF PASS swa_part: 27 passed; not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record". The first run of
this database failed gatesim on +test=bist_fault from every start: the
SRAM models matched their fault targets as adjacent names, and the
flattened netlists name a macro u_part3.signoff_place.u_u_bank2.u_macro.
The models now match the names in order (commit 296d6be), and gatesim
passes 24 of 24 items. The two pending rows of R06 failed nothing and were
removed.

The main figures of the passing run are listed below.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Setup slack, func SS                   +21.8 ps
Hold slack, func, shift, capture FF    +2.9 ps
Setup slack, shift SS / capture SS     +6,875.6 ps / +8,751.8 ps
Port-register skew                     49.8 ps (bar 50)
Clock skew / latency, SS               83.8 ps / 375.4 ps
Clock-pin slew, TT                     52.5 ps (bar 60)
DRC / router violations                0 / 0
Power, dense-tile workload             36.5 mW (27.1 mW macros)
Static IR drop                         0.239% (bar 0.4%)
Cells / cell area / utilization        42,291 / 6,323 um2 / 51.8%
Mutants                                29 of 30, 19 of 20
Coverage, lines / branches             99.9% / 97.9%
=====================================  =========================

The macro power holds the specification's SRAM figures at one access per
cycle, added to what the fakeram Liberty gives, so it is above the
specification's. The static drop is the same as in R06 at 29.2 mW, which
suggests that the macros' current is not drawn from the grid in this
analysis. This was not investigated further.
