==========================
SWA Design Review Findings
==========================


1 Findings
==========

Before design work the architecture was checked against the requirements
by working concrete cases through it, and a second pass added five cases.
The table keeps every fault that was shown with a failing case, with its
fix and the test or run that covers it. DR-1 to DR-12 come from the first
pass and SR-1 to SR-5 from the second. The status gives how far the cover
has run on the current design. A finding is covered when its whole cover
has run and passed, partly covered when only part of it has, and open
when its cover has not run yet.

=====  ========  ========  ============================================  ========================================  ==========================================
ID     Severity  Status    Failing case                                  Fix                                       Covered by
=====  ========  ========  ============================================  ========================================  ==========================================
DR-1   serious   covered   Credits were checked once per window and      The counter sits at the issue point. A    +test=credits (0 to 4 credits, the array
                           spent per beat, so a dense window issued      window issues only with credits for all   model fails on any overrun) and
                           with one credit left sent four beats without  its beats and takes them at once. The     +test=workload (dense_tile_cycles 960 at
                           credit, since nothing stalls after issue.     loop is 12 cycles and CREDIT_DEPTH is     a turnaround of 8), both passing on the
                           Reserving five credits at issue, with 16      24.                                       RTL
                           credits and a 13-cycle loop, stretched a
                           dense tile to about 1,365 cycles.
DR-2   serious   covered   The free-running stagger counter also         The counter is cleared while scan_en is   scan shift simulation (make scan-sim),
                           counted the capture pulse, so the next shift  low. Each shift starts with group 0 and   loading, capturing and unloading from
                           began with group 1, and u_part1 took the      lasts a multiple of four pulses.          every counter state: passes on the final
                                                                                                                   netlists of both levels (run R11,
                                                                                                                   952,585 bits)
                           last bit of u_part2 after it had moved.
                           Three unloads in four came out one bit
                           short.
DR-3   serious   covered   The group gates took scan_en on their test    The test enables of the four group gates  scan shift simulation counting one pulse
                           enable, and the ASAP7 gate passes the clock   are tied low, and only their enables      a group in every four, in group order
                           while that pin is high, so all four groups    make the stagger.                         (passes on the final netlists, 879,308
                                                                                                                   checks, run R11); shift IR run on the
                                                                                                                   partition (R11), not at the top
                           pulsed together in shift.
DR-4   serious   covered   in_ready rose two edges after rst_n ended,    in_ready also needs CTRL.enable and a     +test=core_reset, with in_valid high from
                           while the configuration took 10 to 13 cycles  configured flag that rst_n clears and     the first cycle after release, passing on
                           to cross, so about ten beats were stored      the first configuration load sets.        the RTL
                           with the reset geometry.
DR-5   serious   covered   A BIST start during rst_n was lost or began   Control writes get ERROR unless the core  +test=registers (BIST_CTRL writes during
                           once the loader wrote, and a start during     is out of reset, idle and disabled.       rst_n and during traffic), +test=bist and
                           traffic overwrote the banks, giving false     in_ready is low while BIST runs, and the  +test=bist_fault, passing on the RTL
                           fails and wrong windows.                      engines own the macros through the
                                                                         wrappers.
DR-6   serious   covered   The hold, high four cycles in five on dense   A fourth column register takes read data  +test=stalls (input throttling, credit
                           windows, stopped the clock of the column      on its own read-valid enables, the hold   stalls and bank conflicts, beat by beat),
                           registers that take prefetched data. A macro  acts on the issue side only, and a        passing on the RTL
                           read word lasts one cycle, so a granted read  buffer is released after its last read
                           was lost.                                     is captured.
DR-7   serious   covered   Anchors at every position centred windows on  Windows are centred on positions, with    +test=geometry (1 and 8 tiles wide, 1 and
                           rows and columns -1 to H-2, so a 256 x 16     anchors from 1 to H and 1 to W, a zero    3 tile rows, both strides, every window
                           image lost the 271 windows centred on its     column after each tile row and a final    and the count), passing on the RTL
                           last row and column and gained 271 outside    pass over the halo banks.
                           it.
DR-8   serious   covered   Case analysis on test_mode in the flow's SDC  The flow's SDC leaves test_mode and       the flow SDCs, which leave both pins
                           made each group gate's enable constant.       scan_en free, and only the sign-off SDCs  free, and sdc/check_clocks.tcl, which
                           OpenSTA passes no edge through such a gate,   set the mode.                             fails on the bad cases in tests/cases
                           so the registers behind it were neither
                           timed nor repaired.
DR-9   serious   covered   Boundary registers a few um apart have a few  Minimum port delays put the boundary      own hold-buffer script at each level
                           ps of fast-corner hold margin, and two        buffers in the partition. The south       (partition 6.51%, top 13.2%, run R11) and
                           buffers on each of about 2,600 paths exceed   strip is clocked early and the north      flat timing at the fast corner; the top
                                                                                                                   misses the 8% cap
                           the top's 8% cap. The macros' 50 ps input     strip late, and macro clock pins are
                           hold adds about five buffers to each of 513   tapped about 50 ps early.
                           inputs.
DR-10  moderate  covered   26,000 cells of 0.15 um2 and 3,210 um2 of     The 17% growth allowance is stated, and   floorplan script and check in CI (runs
                           macros fill only 48% of 86 x 172 um, and a    the outline is derived again from the     R02 and R03: 51.9% predicted after
                           53% core of 82 x 164 um cannot hold the 107   first synthesis with the macro column as  routing, 48.4% placed); routed 51.5%
                           um west macro column in its north two         a height floor.                           (run R06), 1.5 points under the 53%
                           thirds.                                                                                 target
DR-11  moderate  covered   At 50% duty, each group's falling edge came   clk is high for 0.4 ns in shift, so the   pulse-width slack in shift sign-off,
                           1.25 ns before the next group's rising edge,  edges of different groups are at least    passing at both levels (runs R09, R11),
                           and that edge switches the whole group tree.  2.1 ns apart.                             and the stagger table of 3_4_scan_chains
DR-12  moderate  covered   The platform model of fakeram_256x64 ORs      Both macros use the project's own         +test=bist and +test=bist_fault pass on
                           each write into the old word and that of      models, which overwrite, read one cycle   the RTL and on the partition's
                           fakeram7_128x64 has no body, so the halo      after the edge and give X while the chip  synthesised and final netlists
                           write-back and March C- fail in simulation.   enable is low or in a write cycle.        (gatesim, run R09)
SR-1   serious   covered   After an image had run with enable set, the   An enable-clear write is accepted         +test=registers (disable while enabled
                           rule refused every control write, the         outside core reset and stops the input    and busy, then program again) and
                           disable included, because the core was        at the end of the image. Other writes     +test=core_reset, passing on the RTL
                           enabled. GEOMETRY and BIST_CTRL stayed        need enable clear in CTRL and in the
                           locked.                                       core.
SR-2   serious   covered   The sign-off SDCs set test_mode and scan_en,  Mode constants are set at the scan and    the mode SDCs and sdc/check_clocks.tcl,
                           so in func the group gate enables are         clock multiplexer selects, leaving gate   which traces the clock of every register
                           constant and clk stops at u_stagger, and in   enables free. Every register and macro    and macro pin in each mode and fails on
                           shift every other gate is held open.          clock pin must carry its expected clock   the bad cases in tests/cases
                           Partition clock pins and gated registers      in each mode.
                           then go untimed, and no violation shows it.
SR-3   serious   covered   With 20 beats in the array, an rst_n pulse    The array empties its buffer and cancels  +test=core_reset, with an array model
                           set the count back to 24, and the array then  pending credits while rst_n is asserted.  that keeps the rule, +test=credits, and
                           returned 20 credits for its old beats, so     swa_credit asserts that the count never   the assertion in every run, passing on
                           the block could send 44 beats into a 24-beat  exceeds CREDIT_DEPTH.                     the RTL
                           buffer.
SR-4   serious   covered   A read of BIST_STATUS right after a second    An accepted start clears done and fail    +test=bist (second run, read at once)
                           start returned the first run's done and       and sets running in the hclk domain.      and +test=registers (start right after
                           pass, because the start had not crossed yet.  STATUS.pending refuses control writes     enable), passing on the RTL
                           A start right after CTRL.enable was set       until status newer than the last one
                           could still see the core disabled.            returns.
SR-5   moderate  covered   The final pass gives one window a column at   A five-entry halo column FIFO, with       +test=sparse, timing the final pass with
                           stride 1, and one prefetch column takes       reads issued only against reserved        credit stalls (final_pass_cycles 96 for
                           about three cycles to refill, so the last     entries.                                  96 windows), passing on the RTL
                           row of a sparse image 256 wide took about
                           768 cycles instead of 256.
=====  ========  ========  ============================================  ========================================  ==========================================

The bench runs are named by their plusargs. The runs workload, sparse,
latency, geometry, credits, stalls, core_reset, fabric_reset, registers,
bist and bist_fault all pass on the RTL, and the sign-off command's lock,
design and bench checks pass at both levels. The bench measured these
figures on the RTL.

==================  ============================
Figure              Value
==================  ============================
dense_tile_cycles   960
sparse_tile_cycles  192
final_pass_cycles   96
window_latency      8 for every measured window
==================  ============================

The scan shift simulation, the hold-buffer script, the floorplan check and
sdc/check_clocks.tcl are the project's own scripts, and the other covers
are sign-off or flow runs.

Run R30 (commit 2d1f535), one `make signoff RELEASE=1` from an empty
build folder, ran every cover of DR-3, DR-9, DR-10 and DR-11 on release
1.0.3. DR-3: the scan shift simulation passed on the final netlists of
both levels (952,058 bits, 878,828 group clock checks), and shift
power and IR ran at both levels (the top 3.52 mW, 0.098% on VDD and
0.127% on VSS). DR-9: the hold buffers took 6.84% of the partition's
cell area and 6.76% of the top's (checks/hold_buffers.py), and flat
timing passed hold at FF in func, shift and capture (+4.5, +6.5 and
+4.6 ps) with setup at SS (+19.7 ps in func). DR-10: the partition routed at 52.2%,
within 3 points of 53% (checks/outline.py). DR-11: pulse-width slack in
shift passed at both levels (the partition +341.4 ps, the top +371.7 ps
at SS).


2 Raised Without a Failing Case
===============================

The top's share of static drop was also questioned. The top has one bump
per rail for every 5,000 um2, and a top share of 1.8% held only below about
1.1 W/mm2. The split was moved to 2.0% for the top and 0.4% for the
partition, and the top's M8 and M9 rails were made to alternate every
3.125 um. The sign-off IR runs of both levels, for the dense workload and
for shift, cover it on a bump array at 50 um pitch with the rails taking
turns. In run R30 the top dropped 0.752% on VDD and 1.112% on VSS at
309.6 mW of dense tiles and the partition 0.232% and 0.220%, and in
shift 0.098% and 0.127% at the top and 0.026% and 0.034% in the
partition, all within the split.


3 Port-Register Arrival Plan
============================

The routed top of run R11 put 13.2% of its cell area into hold buffers and
its port registers up to 78 ps from the mean, because the plan clocked the
south strip early and the north strip late against port budgets with a
minimum of 0. The plan was changed to clock the north strip early and the
south strip late, with the boundary's hold budgeted into the partition by
the minimum delays of its SDC (-50 ps on the north inputs, -40 ps on the
south outputs, -10 ps on out_credit and on the status outputs, 0 on the
reset). The change was checked again in the same way as the first plan, and
the table gives the faults that were shown with a failing case.

=====  ========  ========  ============================================  ========================================  ==========================================
ID     Severity  Status    Failing case                                  Fix                                       Covered by
=====  ========  ========  ============================================  ========================================  ==========================================
CR-1   moderate  covered   The mean is taken over all 3,020 clk          The offsets are stated and reported       tree report of the top (rows "vs mean" at
                           registers of the top (1,028 north, 1,992      against sign-off's mean at both corners.  slow and fast) and sign-off
                           south), not over the 2,600 port registers,    The north input registers stay early      clocks:port_skew
                           so a south delay D puts the south 0.34 D      and two buffers go ahead of every other
                                                                         leaf.
                           late and the north 0.66 D early. The delay
                           is built at SS and shrinks to about 0.6 of
                           itself at FF.
CR-2   serious   covered   With the north strip spread over 179 ps at    The leaf balance legalizes its delay      sign-off clocks:port_skew at SS, TT and
                           the tree stage (R11), a north offset of 30    buffers before each round reads the       FF
                           ps puts north port registers past the 50 ps   arrivals, and leaves longer than 40 um
                           window.                                       are split, before the strip offset is
                                                                         applied.
CR-3   serious   covered   An input delay with a reference pin gets no   About one delay cell stays on each        own hold-buffer script of the top and
                           reconvergence credit, so 5% derate on both    in_data bit at the top (about 2.4% of     sign-off hold at SS and FF in all modes
                           latencies counts: 45 ps at FF and 77 ps at    the top's cell area), planned rather
                           SS. An in_data bit without delay still        than avoided.
                           misses hold by 27 to 40 ps at FF with the
                           north 18 ps early.
CR-4   serious   covered   The early north costs setup on in_valid to    Only the north strip's input registers    sign-off setup in func at SS on in_valid
                           lane 0's valid register, which had -1.1 ps    (lane data, tags, configuration, BIST     to the lane valid registers
                           with ideal clocks (R03): about -31 ps with    start) are early. The lane valid
                           the lane register 30 ps early.                registers and in_ready are clocked late
                                                                         with the rest.
=====  ========  ========  ============================================  ========================================  ==========================================


Run R12 built both levels to this plan. The partition passed sign-off
with its new budgets. At the top, the north input and south output
registers sat within -39 to +48 ps of the mean, but one sequencer register
was 68 ps late (CR-2 stays open), the top's hold buffers came to 9.01% of
its cell area, 576 of them on in_data as CR-3 expects and about 1,100 on
scan hops in the south strip, and no setup miss at the top ended on a
lane valid register (CR-4). The status column above is kept as open until
a clean rebuild covers each row in full.

Run R14 rebuilt both levels from an empty build folder. At the top, every
hold and removal item of the sign-off run passed in func, shift and
capture at SS and FF (worst +8.3 ps at FF), and the hold buffers took
7.03% of the top's cell area (checks/hold_buffers.py), which covers CR-3.
No setup miss ended on a lane valid register or on in_ready (the only
misses were scan_in[3] into u_part7), which covers CR-4. Port skew of clk
was 54.3 ps at SS on nine sequencer registers, so CR-1 and CR-2 stay open.
The same run found that the flow chose the reference register of the
port budgets before any wire was estimated (198 ps after the mean at the
top). The tree's offsets are measured against the registers' own mean
and were not affected, but every repair before the ECO timed the north
and south ports against that register, so the next rebuild is the first
whose repairs see the port budgets as the sign-off command does.

Run R15, one `make signoff` from an empty build folder, repeated R14's
picture at the top: every hold and removal item passed (worst +6.5 ps at
FF), the hold buffers took 6.06% of the top's cell area (CR-3), no setup
miss ended on a lane valid register or on in_ready (CR-4), and port skew
of clk was 57.2 ps at SS, now on the lane valid registers, so CR-1 and
CR-2 stay open. Flat timing of R15 read -11.4 ps of hold at FF across the
partition boundary, so DR-9 stays open. Its cause is outside the plan:
the partition's timing view has nominal hold arcs, since
write_timing_model writes no derate, and the top's view read the boundary
up to 22.6 ps better than flat timing (R14). The top's SDC has given the
hold checks at the partitions' clock pins 20 ps more uncertainty since
commit f59db57, not yet run through a top build.

Runs T18 to T20 built the top again on run P16's partition (staged runs,
not a clean rebuild; runs/t18_top_closure.rst). The tree stage now moves
a leaf whose port registers sit over 35 ps after or 40 ps before their
mean one delay buffer towards it, and a trim stage after the ECO swaps
the delay buffers ahead of a leaf still over 45 ps late to a faster Vt,
a few ps each, so the sequencer's leaf (54.5 ps at SS in T18, with
in_valid's setup to it at +12.7 ps) came within the window without losing
that setup. T20's sign-off passed clocks at SS, TT and FF, which covers
CR-1 and CR-2 for that run; a clean rebuild has still to repeat it. Hold
and removal passed in every mode at SS and FF (CR-3) and no setup miss
ended on a lane valid register or on in_ready (CR-4). Flat timing of T19
and T20 passed hold at FF across the boundary (+6.1 ps) with the 20 ps of
hold uncertainty at the partitions' clock pins, and failed setup at SS by
11.9 ps on one boundary path, u_fanout/g_lane[7].valid_q into u_part7's
loader: the view's setup arcs lack the partition's inner derate as its
hold arcs do, and the top's SDC covers only hold. DR-9 stays open for
setup.

From commit 6c50c27 the lanes' valid and tag registers sit in the middle
fence beside in_valid and the sequencer, not above their partitions, and
the tag registers are clocked late with the sequencer (runs/r20_clean.rst).
The lane valid registers stay clocked late, as CR-4 asks. In the clean
run R20 in_valid to lane 0's valid register failed setup at SS by 8.0 ps
once the ECO's func hold mend had put a hold cell on its now short path,
so CR-4's test fails in R20 as it did in R18 (-12.4 ps).


Run R30 (commit 2d1f535) covers CR-1 to CR-4 on release 1.0.3.
Sign-off's port skew of clk was 38.9 ps at SS, 38.0 ps at TT and 38.9 ps
at FF against 50 ps (CR-1, CR-2); the tree report gives the offsets
against the mean. The top's hold buffers took 6.76% of its cell area,
and hold and removal passed in every mode at SS and FF, the worst +4.5
ps at FF on the output out_entry[594] (CR-3). Setup in func at SS passed
with +41.7 ps, from the stagger counter into group 0's gate enable, and
+49.6 ps from in_valid into u_sequencer/tile_row[5]; no path into a lane
valid register or in_ready was the worst (CR-4).

The partitions' timing views leave out the derates of their inside
paths (DR-9's finding of R14). Since commit 2d1f535 the top's SDC gives
the partitions' clock pins a setup uncertainty as well as the hold
uncertainty: 75 ps in func and 320 ps in shift and capture, with 30 ps
of hold in every mode. In R30 the worst setup path into a partition at SS
reads +61.7 ps in func (u_fanout/g_lane[7].tag_q[11] into u_part7) and
+1,035.9 ps in shift (scan_in[0] into u_part7).


4 Port Budget Reference
=======================

Run R20 missed setup in func at SS (-8.0 ps) and hold in shift at FF
(-12.0 ps) at the north ports, with two or three hold cells on every
lane_data path. An STA session on T26 read the hold of lane_data[304] in
shift at FF at +45.1 ps without derates and -9.9 ps with them. The
constraint that decided it was checked again against the requirement
that the budgets count from the mean clock arrival at the top's
registers. Both findings below were shown with a failing case.

=====  ========  ========  ============================================  ========================================  ==========================================
ID     Severity  Status    Failing case                                  Fix                                       Covered by
=====  ========  ========  ============================================  ========================================  ==========================================
PB-1   serious   covered   The port delays named as their reference the  In a session with one corner, as          sign-off's sdc check (budgets against
                           clock pin of the register nearest the mean,   sign-off times, the outside edge is the   the mean) and slack of func at SS and
                           a south retime register. Its clock path       ideal clock edge plus the mean arrival    shift at FF on the north ports; flat
                           shares only the clk port and the root buffer  (mean_clock_arrival). The flow's          timing reads the same mean
                           with the north port registers, so 5% of its   two-corner sessions keep the reference
                           whole latency fell on every north port path,  register and give back the derate of its
                           though the neighbour's launch register is     latency on the inputs.
                           not on this tree.
PB-2   serious   covered   With the mean as a number, the south outputs  The ECO, timed one corner a session as    sign-off output hold in func and capture
                           lose the reconvergence credit that the        sign-off times, mends an output's hold    at FF
                           south reference register gave them: on R20's  ahead of the port's driver, which it
                           database func hold at FF read -8.7 ps on      could not before.
                           out_entry[473] (+1.2 ps before), 173
                           outputs under zero.
=====  ========  ========  ============================================  ========================================  ==========================================

T27, a staged build of the top at 3d1d5e2 to e8a5ec3 on the partition of
R20, read sign-off slack of +2.75 ps for setup (func at SS, a stagger
counter into a group gate's enable) and +8.0 ps for hold (func at FF),
with every mode and corner passing; shift hold at FF passed at +8.0 ps.
The ECO put 1,165 delay cells in, most of them ahead of the south
outputs, and the top's hold buffers came to 5.85% of its cell area
(8.31% in R20).

Run R30 (commit 2d1f535) covers both rows: sign-off's sdc check passed
with the budgets against the mean, setup in func at SS passed with +49.6
ps from in_valid, a north port, into u_sequencer/tile_row[5] (the worst
path, +41.7 ps, is the stagger counter's), hold in shift at FF with +8.1
ps on the worst port path (in_data[487] into its lane register), output
hold in func and capture at FF passed with +4.5 and +4.6 ps on
out_entry[594], and flat timing read the same means from the top's
sign-off and passed in every mode.
