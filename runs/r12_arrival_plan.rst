=====================================================
R12 Port-register arrival plan, reset and test enable
=====================================================

Run
===

Both levels rebuilt after the RTL change of commit d1b4255 (the core
reset asserted asynchronously through its distribution registers, and
in_ready, out_valid and the credit registers cleared without a clock
edge), with the partition's new boundary budgets and the top's new tree,
test enable tree, chain order and grid, THREADS = 8 to 10. The partition
was run to GDS three times while its budgets were found (R12a to R12c),
and the top's tree stage was tried five times on the routed views of R09
before the real run (R12t1 to R12t5). The final figures are in the table
at the end and in runs/index.rst.

Partition budgets
=================

The partition's SDC sets the minimum delays that put the boundary's hold
buffers inside the partition. Each trial stopped at a different cause.

=====  ===========================================  =================================================
Trial  Budgets                                      What the flow reported
=====  ===========================================  =================================================
R12a   north inputs and reset -50 ps, south         tree stage: "Found 3919 endpoints with hold
       outputs -40 ps                               violations", worst reset_n RESETN -148.0 ps, the
                                                    repair stopped at -56.6 ps after ten buffers
                                                    ("Unable to repair all hold checks within margin")
R12b   reset 0 (its top registers moved to the      worst u_loader/input_data[61] D -137.8 ps, the
       late south strip), north inputs -50 ps       repair stopped at -48.2 ps: the delay that -50 ps
                                                    needs at FF is about twice as long at SS, past
                                                    the 0.6 ns setup budget of the inputs
R12c   north inputs -20 ps                          routed and ECO: setup +13.0 ps SS, hold +2.5 ps
                                                    FF, hold buffers 6.22%; but the top's tree stage
                                                    then put 1,217 hold-buffer chains on the out_*
                                                    bits (below)
R12d   south outputs -80 ps                         see the final table
=====  ===========================================  =================================================

The removal check of the partition's reset register (DFFASRHQNx1, removal
up to 67 ps at FF and 107 ps at SS) against a top register 50 ps early
needed about 130 ps of delay at FF, so the partitions' reset registers at
the top sit in the south strip, which is clocked late. The south outputs'
budget at -40 ps covered the south strip's lateness (30 ps) and the hold
time (10 ps) but not the top's 5% derate on the partition's clock-to-output
arc and on both unshared clock paths, about 40 ps at FF.

Top tree trials
===============

The trials used the routed views of R09 and stopped after the tree stage.
The tree report gives the arrival of the top's clk registers against their
mean at SS.

=====  ===============================================  ============================
Trial  Change                                           North / south against mean
=====  ===============================================  ============================
R12t1  south leaves delayed by two BUFx2 after the      +33.3 / -17.0 ps
       leaf balance
R12t2  leaf delay buffers legalized before each round   +33.3 / -17.0 ps
       reads the arrivals
R12t3  the balance's tree delay a BUFx16f, not a BUFx2  -16.4 / +8.4 ps
R12t4  every leaf but those of the north input          port registers -38.0 to
       registers delayed, lane valid and in_ready late  +38.1 ps
=====  ===============================================  ============================

In R12t1 the leaf balance left the leaves within 35 ps and the strip skew
put the north 28 ps early, as planned, but the balance step that follows
put one BUFx2 ahead of each branch of gate 0. Gate 0 drives several
branches of the north tree, and behind the BUFx2 the north came 95 ps
later. A root-sized buffer there mended it.

Test enable and host clock
==========================

The placement repair's daisy chain on scan_en (255 buffers, 3,209 loads)
is replaced by a tree: a root at the port, a trunk to four group drivers,
one driver per partition and 142 leaf buffers. The tree report gives the
insertion delay from the port to each partition pin at SS: 250 to 410 ps
(R11: 3.5 ns to u_part7). In func and capture the sign-off SDC holds
scan_en at every load but the group gates' enable logic.

The host registers in test mode sat 135 ps after the mean (R11). The
multiplexer's test input now takes group 0's gate output with five pad
buffers, and the host registers' mean in test mode is 12 ps ahead of the
port registers' mean at SS.

Partition ECO
=============

The first ECO of R12d left one scan hop at -4.0 ps at FF after the full
reroute. The ECO now ends with a hold mend: "hold endpoints under 3 ps at
FF: 1", "hold delay cells added: 1", and the flow's final report then
reads setup +11.6 ps at SS and hold +0.6 ps at FF. The first try of the
mend stopped on a Tcl error after the reroute ("invalid command name
NULL", the new cell looked up by the name asked for); commit 93d078a
takes it from the mended pin's net.

Sign-off
========

`signoff run signoff/swa_part.toml --record` on the partition of commit
93d078a printed SIGNOFF PASS, 28 checks passed. The first run of it had
failed rtl ("the design's JSON says sync: true, but rst_n resets registers
only asynchronously"), mended in designs/swa_part.json.

`signoff run signoff/swa_top.toml -D part_model=build/signoff/swa_part/layout/final.v`
with every check but drc, coverage and mutants printed SIGNOFF FAIL: 19
passed, failed gatesim (only because its pending row was stale), grid, ir
and levels (read before the partition's run had ended; `--only levels`
then passed), open slack, clocks and electrical. The gate-level runs
passed all twelve runs on the synthesised and the final top netlist with
every partition as its final netlist (24 of 24 items). The shift workload
now runs at the top.

The figures of both levels are given below, setup at SS and hold at FF
unless stated.

=============================  ===================  ==============================
Figure                         swa_part (R12)       swa_top (R12)
=============================  ===================  ==============================
Setup, func                    +0.2 ps              -547 ps (test_mode to the
                                                    group gates' enables)
Hold, func                     +0.5 ps              -12.5 ps, 24 endpoints
Setup, shift                   +6,489 ps            -1,207 ps (scan_en to u_part1)
Hold, shift                    +0.5 ps              -38.1 ps, 33 endpoints
Removal, test modes            met                  -117 ps at SS (rst_n)
Port-register skew             34.5 ps              68.1 ps (9 registers over 50)
Clock-pin slew at TT           51.7 ps              135.9 ps (87 pins)
Static IR, dense               0.233% at 36.8 mW    not counted (grid pins)
Static IR, shift               0.034% at 9.6 mW     not counted
Cells, cell area               43,158, 6,390 um2    14,442, 2,356 um2
Hold buffers (own script)      6.75%                9.01%
SLVT (own script)              0.25%                0.74%
=============================  ===================  ==============================

The scan shift simulation on R12's final netlists of both levels passed:
"scan: 8 chains, 952051 bits, PASS", with 878,828 group clock checks. The
flat timing check (with the SDC of commit ad031a0, which bounds test_mode
and scan_en) failed: func setup -352.8 ps at SS on lane 0's tag registers
into u_part0, func hold +0.8 ps at FF, shift hold -102.6 ps at FF on
in_data[283], capture hold -43.7 ps on rst_n's removal; 0 loaded nets
without wire, 808 of 808 partition input nets with their inner wire.

What was not run: DRC, coverage and mutants at the top (R11's DRC passed
on the same floorplan and rules), and `make signoff` in one piece from a
clean checkout.

Causes left open
================

The scan_en tree's 167 cells are dont_touch, and global_connect, which
final.tcl runs, skips dont_touch cells, so they stand on no supply net;
flow/scan_enable_top.tcl now connects them before marking them. test_mode
and scan_en were still timed at the port budget against the group gates'
enables in func and against one tester cycle in shift; the SDC now bounds
both to half a shift period in every mode. Neither change has been rebuilt.
The top's hold buffers are 576 delay cells on in_data, where the reference
pin's derate takes about 45 ps at FF (CR-3), and about 1,100 on scan hops
between leaves of the south strip, whose arrivals spread over 49 ps at FF;
a scan reorder by leaf after the tree would remove most of the second.
