===========================================================
R14 Clean rebuild of both levels, partition ECO repair, trial
===========================================================

Run
===

`make signoff THREADS=8` from a fresh clone of commit 72f674f with an
empty build folder, started at 11:46 on a new machine: both levels from
RTL to GDS, hand-off views and pictures. The clone's serial sign-off
script (the one of 72f674f) was moved aside before the build reached it,
since its steps would have ended past the working session, and the
sign-off steps were run by hand on that build in the grouping that commit
fea7cf2 gives flow/signoff.sh: the partition's sign-off while the top was
built, then the top's sign-off, its shift run and the simulations side by
side. A `make signoff` in one piece is therefore still to be run. The
build of both levels took 4 h 24 min, 11:46 to 16:10 (partition 2 h 06
min, top 2 h 18 min); the partition's sign-off took 38 min beside the
top's build.

Two further runs started from R14's databases:

=====  ===============================================  ==============================================
Run    What ran                                         Why it stopped or what it showed
=====  ===============================================  ==============================================
R14a   top trial from the tree stage on R14's           judged at global route, stopped in detailed
       partition: hclk multiplexer copy kept, input     routing to give its cores to R14 and R14b
       port buffers in the tree stage, setup margin
       25 ps in the tree stage's repair
R14b   partition ECO again on R14's routed partition:   below
       hold margin in ps, output ports mended, setup
       guard, full reroute after the mend, wires
       estimated before the SDC is read
=====  ===============================================  ==============================================

Partition: the rebuild did not repeat R12
=========================================

R14's partition came out with the same cell area (6,390 um2), utilization
(52.2%) and hold-buffer share (6.75%) as R12, whose inputs it shares, but
its ECO stage ended differently, and `signoff run signoff/swa_part.toml`
printed SIGNOFF FAIL (23 passed; routing, lvs, parasitics, slack):

- routing, lvs and parasitics, one cause: "1 of 43340 signal nets open:
  hold_eco_3_net7720 (hold_eco_37721/Y on M1 at 28.955 42.156 um does not
  reach u_window/newest_count[16]$_DFF_P_/SI)". The ECO's second pass put
  four delay cells in, legalized them and routed incrementally; the router
  reported 0 violations and left this net open at its load.
- slack: "setup/func/SS: -0.00117 ns, in_data[13] to
  u_loader/input_data[13]" (2 endpoints) and "output_hold/func/FF:
  -0.001258 ns, u_compactor/out_last to out_last" (the same in shift and
  capture).

Causes found in flow/eco.tcl:

- The hold mend's margin was passed as ECO_HOLD_MARGIN_PS * 1e-12, in
  seconds, while the session's unit is ps, so the margin was zero and
  endpoints at +0 ps were left. An output port as endpoint would also have
  stopped the mend, which took every endpoint as a pin.
- The incremental route after the mend is what left the open.
- The stage read its SDC before any parasitics existed. The SDC's port
  budgets count from the register nearest the mean clock arrival, which
  the sign-off command's sdc.tcl picks when the SDC is read, with the
  parasitics present then: with none, the choice ignores every wire of
  the tree (below, at the top, 198 ps off).

R14b repairs all four: the margin in ps (3 ps), output ports mended beside
their pin, an endpoint with less than 25 ps of setup slack left alone, all
signal wires taken out and the block routed again on its guides after the
mend, and the wires estimated before the SDC is read.

Top: the reference register of the port budgets
===============================================

A probe of R14a's global-route database, reading the func SDC and then
estimating the wires, showed in_valid's input delay counted from
u_retime/out_entry[918]/CLK at 1,070.7 ps, while the mean of the top's
registers was 872.2 ps at SS: 198 ps late. Every stage before the ECO
reads its SDC with no parasitics (flow/corners.tcl, load_tree_constraints),
so every north input looked 198 ps later than at sign-off and every south
output 198 ps earlier. This explains the flow's own setup report on
in_valid (-279.6 ps at R14's global route, where the ECO's survey of R13
read -5.1 ps), its upsizing of the input paths, and part of the hold cells
that the flow put on south outputs and the ECO then had to add on north
inputs. The ECO stage of the top reads extracted parasitics before its
SDC and is not affected, nor is the sign-off command.

R14a, judged at global route against R14 with the same bias:

==========================================  ==========  ==========
Global route, flow SDC, SS                  R14         R14a
==========================================  ==========  ==========
setup WNS, ps (in_valid to the sequencer)   -279.6      -74.9
setup TNS, ns                               -5.34       -1.49
hold WNS at FF, ps                          +6.2        +10.1
hold buffers, share of cell area            6.20%       6.02%
cell area, um2                              2,323.8     2,409.2
==========================================  ==========  ==========

R14a put a BUFx6f beside 594 input ports (in_data, in_valid, out_credit,
rst_n, scan_in), besides the 32 AHB-Lite inputs' BUFx2 that R14 has too;
its cell area at global route is 85 um2 larger. Each in_data bit feeds
one register, so the committed setting (CORE_INPUT_BUFFER) is BUFx2, which
the repairs upsize where a path needs it. The tree stage's repair with a 25 ps margin took in_valid's path
200 ps closer; the rest of the gap is the reference register.

Sign-off of R14
===============

Partition, `signoff run signoff/swa_part.toml -j 6 --record`, started
while the top was built: SIGNOFF FAIL, 23 passed, failed routing, lvs,
parasitics and slack for the causes above. Among the passes: gatesim 24 of
24, bench 15 of 15, coverage (99.9% of lines, 97.9% of branches), mutants
(30 of 30 and 19 of 20), drc (0), IR 0.233% at 36.8 mW, clocks (port
skew 34.3 ps, clock-pin slew 50.5 ps). Shift run (power, IR): 9.61 mW,
0.034%.

Top, run in parts: the first whole run (-j 8) passed size, structure,
equiv, design, rtl and bench and was then stopped by the kernel when the
machine ran out of memory, with the partition's ECO, the flat timing
check's six sessions and the simulations beside it. The rest ran as
two parts, DRC left out:

- part a (-j 6): placement, crossings, grid, power, macros, corners,
  exceptions, constrained and sdc passed; IR passed at VDD 1.667% and VSS
  1.885% (309.3 mW). Failed: parasitics and routing (in_valid and
  scan_in[2]: "port_input_6673458/A on M1 at 442.719 218.025 um does not
  reach port in_valid"), slack ("setup/func/SS: -0.33224 ns, scan_in[3] to
  u_part7/scan_in[3]; 5 of 7360 endpoints miss"; TT -0.10543 ns; every
  hold and removal item passed, worst +8.3 ps at FF), clocks (port skew
  clk 54.3 ps at SS, u_sequencer/counted, 9 of 2,593 over; hclk 152.8 ps
  at SS and 133.4 ps at TT, u_regs/error_second, 12 of 200 over 125;
  clock-pin slew 28.7 ps passed), electrical (5 slew pins, worst
  u_retime/wire699/A 0.6258 ns), levels (the partition's run fails) and
  goals (no bench figures in this part). Ten pending rows of R12 had
  nothing left under them and are removed.
- part b (-j 4): lvs failed on the same two opens; coverage passed
  (99.7% of lines, 98.3% of branches), gatesim passed all 24 runs (12
  on the synthesized and 12 on the final netlist, the partitions as their
  final netlists; latency, bist and bist_fault among them), mutants
  passed (29 of 30, 20 of 20).

The func setup miss at SS, traced on the final database with the
extracted parasitics read before the SDC: scan_in[3] reaches its ECO port
buffer, upsized to BUFx24 by the ECO's slew step (37.3 ps), then a 460 um
wire (152.0 ps) to the ECO's delay cell hold_eco_func3577, placed for a
hold mend at u_part7's pin, which drives 16.2 fF at 390 ps of slew
(230.6 ps). In func, u_part7's scan_in reaches only scan-flop SI pins,
but the partition's timing model keeps the arc and the SDC times the
port at the 500 ps budget.

Top shift run (power, IR, with the partition's shift run): 3.45 mW of
the top's own cells, VDD 0.176% and VSS 0.116%; its pending row is
removed.

Own checks on R14: vt_mix (swa_part SLVT 0.25%, swa_top 0.84%),
hold_buffers (6.75%, 7.03%) and outline passed; flat timing failed in all
six sessions: the open nets (one per partition netlist, in_valid and
scan_in[2] at the top), func setup -456.1 ps at SS on the scan_in[3]
path, hold at FF -13.0 ps in func and capture (u_fanout/lane_data[173]
into u_part2/u_loader/input_data[29]) and -1.1 ps in shift. checks-bad
showed each check failing on its bad case. The scan shift simulation on
the final netlists passed (952,051 bits, 878,828 group clock checks).

R14b
====

With the mend before the one full reroute, the ECO found 217 endpoints
under 8 ps at FF, added 217 delay cells (none left by the setup guard),
legalized them with every other cell locked, and started the full
reroute; it was stopped in detailed routing at the end of the session,
so it has no sign-off yet. Its first attempts stopped on errors that the
commit mends: the wires estimated before the SDC and then the extracted
parasitics read gave EST-0104 in insert_buffer, get_nets refused a port,
and the delay cell for out_last, named inside u_compactor, was not
matched by the unlock pattern.
