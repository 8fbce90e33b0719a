=======================================================================
T18 to T20 The top's slew, setup, crossing and port skew misses closed
=======================================================================

Runs
====

Each run builds the top on run P16's partition (the ECO stage of commit
0cd7e66 on R15's routed partition), whose hand-off views were written
again from its final database first (`make swa_part-handoff`). None of
them is a clean `make signoff`: R15 is still the last one.

=====  ====================  ====================================================
Run    Commits               What ran
=====  ====================  ====================================================
T18    505ba9b, d83448b      the top from synthesis to GDS (`make swa_top-gds
                             THREADS=8`, 23:34 to 01:00); the first global
                             route stopped on RSZ-3006 (a held load pin) and
                             the stage ran again with d83448b. Sign-off with
                             the partition's final netlist (01:02 to 02:53),
                             shift run, scan shift simulation, four-state
                             check, own checks.
T19    f092668, 2e8f82e      T18's ECO database through the new trim stage,
                             final and GDS; its sign-off, stopped after lvs
                             failed (the trim session's extraction had dropped
                             the router's patches from the saved database).
T20    df866fb, 2e8f82e,     the trim stage again on T18's ECO database, reading
       2f42277, 4c94b24      the ECO stage's SPEF, then final and GDS; sign-off
                             with --record from 03:03, shift run, scan shift
                             simulation, four-state check, own checks.
=====  ====================  ====================================================

T19 and T20 were built with the top SDC of 505ba9b; the SDC of 2f42277,
which sign-off read in T20, adds only a branch that flat timing takes
(::port_reference), so the build's commands are the same.

R15's misses, their causes and fixes
====================================

- Slew, 5 pins up to 0.61 ns at SS. (1) test_mode's select run to u_part0
  took the partition's origin as its pin's place, so it ran to the
  partition's south-west corner and back up the core's west edge; loads
  now give their pin's place (505ba9b). (2) Two scan hops and lane 7's
  valid crossed between the strips at the core's west and east ends, over
  a partition, where no repeater finds a site; every net between the
  strips whose pins lie over 40 um from a channel now gets a buffer in the
  nearest channel (five nets, 505ba9b). (3) scan_in[0]'s BUFx2 port
  buffer drove a 188 um run into u_part7 (0.324 ns); an input whose load
  lies over 100 um from its pin takes a BUFx4f (505ba9b). T18 and T20: no
  pin over the limit at any corner.
- Setup in func at SS, -126.8 ps on scan_in into u_part7: the 5 ns bound
  of 1fbba4e with its proof. T18: +10.3 ps at SS, the worst path on
  lane_data[140]. With the bound, the crossing check took scan_in as
  asynchronous (8 unlisted crossings in T18); it is listed as 'other' in
  func with the proof as its reason (2e8f82e). T20: crossings pass.
- Setup in func at SS, -10.4 ps on group gate 0's enable (R15, not named
  in its record): gate 0 sits by the clock root, 93 um from the stagger
  logic, and 152 ps of slew at its enable raised its setup time to 92 ps.
  A gate whose enable driver lies over 20 um away gets a buffer beside it
  (505ba9b). T18 and T20: no gating miss.
- clk port skew, 57.2 ps at SS: the strip offset moves whole leaves, and
  the leaf balance leaves up to its tolerance and a step between them.
  The tree stage now moves a leaf with a port register over 35 ps late or
  40 ps early one delay buffer towards the mean (505ba9b); in T18 that
  took the flow's slow window from -49.4/+44.9 to -42.8/+27.9 ps, and
  routing then put the sequencer's leaf at 54.5 ps at SS (11 of 2,593
  over 50) with in_valid's setup to it at +12.7 ps, so a whole buffer less
  would have broken that setup. The trim stage after the ECO (f092668,
  df866fb) swaps the delay buffers ahead of each leaf later than 45 ps from
  RVT to LVT, then SLVT, nearest first: 23 swaps on 12 leaves in four
  rounds, the latest port register from 59.9 to 44.9 ps after the mean in
  the stage's reading, setup at slow +11.8 to +5.9 ps, hold unchanged.
  T20: clocks pass at SS, TT and FF.

T18
===

Tree stage: one late leaf a buffer earlier (lane 7's valid, tag and busy
registers), 25 early leaves a buffer later; five strip crossings
buffered; setup at slow -41.1 ps after the stage's repair on in_valid
into the lane valid and sequencer registers (R15's tree stage read -55.2
ps there and signed off at +6.6 ps). Global route: setup -37.7 ps, hold
+10.7 ps slow and +7.3 ps fast, hold buffers 6.06%. ECO: 167 endpoints
mended in one round, none left for the second.

Sign-off: SIGNOFF FAIL, 24 passed. Failed crossings (scan_in above),
slack and electrical (only their stale pending rows, which nothing
failed), record (the top's row in runs/signoff.csv is an old run's); open
clocks (port skew above). Passed DRC (0 on 414 windows, 1 h 46 min), lvs,
routing, IR (1.886%, 13.2 mV), power (309.4 mW), gatesim 24/24, mutants,
coverage (99.7% lines, 98.3% branches) and the rest. Figures: setup func
+10.3 ps at SS, +101.1 ps at TT, +136.3 ps at FF; shift +116.5 ps; capture
+3,016 ps; hold +5.5 ps at SS, +7.4 ps at FF in func, +6.7 ps at FF in
shift and capture; 14,915 cells, 2,385.0 um2.

Own checks (`make checks`): Vt mix SLVT 0.93%, hold buffers 6.45%, outline
(channels 11.66 um) and scan_in_select pass at both levels. Flat timing
passed in shift at both corners and capture at slow, and failed in func
at slow (-26.0 ps on in_data[140]), func at fast (-0.3 ps, out_entry[407])
and capture at fast (-0.2 ps). All three are port paths: linked flat, the
SDC's mean took in the partitions' 345,000 registers and chose a register
in u_part4 as the budgets' reference, about 30 ps after the top's own
mean at SS. The integration notes count the budgets from the top's clk
registers, and checks/flat_timing.tcl takes each clock's reference
register from the top's sign-off run since 2f42277. Scan shift simulation
passed (8 chains, 952,051 bits); four-state check passed; the top's
shift run passed once started after the partition's (3.45 mW).

T19
===

Sign-off stopped by hand after lvs failed: 11 wires, vias or pins of the
database missing from the GDS. The trim session had extracted parasitics
before saving its database, which drops the router's patches (the final
stage writes its database before extraction for that reason). Until it
stopped: slack, electrical, crossings, clocks, exceptions, constrained and
sdc passed. Flat timing on its parasitics, func only, with the new
reference: fast hold +6.1 ps (pass), slow setup -11.9 ps on
u_fanout/g_lane[7].valid_q into u_part7/u_loader/in_space (fail): a
boundary path. The partition's view carries its setup arcs without the
inner derate too, and the top's SDC adds uncertainty for hold only.

T20
===

`signoff run signoff/swa_top.toml -j 8 --record` with the partition's
final netlist, 03:03 to 04:48: SIGNOFF PASS swa_top, 28 passed (not
applicable: lock, frozen, antenna, rebuilt, faults, and record, since the
run wrote its 18 figures to runs/signoff.csv). Figures:

- setup in func +5.0 ps at SS (u_sequencer/tile_row[3] from in_valid),
  +101.3 ps at TT, +136.6 ps at FF; shift +116.5 ps at SS; capture
  +3,016 ps at SS; TNS 0 everywhere
- hold in func +5.5 ps at SS and +7.6 ps at FF; shift +22.1 ps at SS and
  +6.7 ps at FF; capture +7.0 ps at SS and +6.7 ps at FF; every recovery
  and removal check passing
- clk port skew 42.3 ps at SS, 37.0 ps at TT, 34.7 ps at FF (the earliest
  register, lane_data[543], is the farthest; 0 of 2,593 over 50); clock-pin
  slew 28.6 ps at TT
- DRC 0 on 414 windows (1 h 44 min), router violations 0, lvs passes
  (gds/wires 0)
- dense power 309.5 mW, IR VDD 1.67%, VSS 1.89%; shift run 3.45 mW, IR
  VDD 0.176%, VSS 0.117%
- 14,915 placed cells, 2,385.0 um2; coverage 99.7% of lines and 98.3% of
  branches; mutants 96.7% (control 100%); gatesim 24 of 24 on the
  partitions' final netlists

Own checks on T20: Vt mix SLVT 0.99% at the top, hold buffers 6.45%,
outline and scan_in_select pass at both levels. Flat timing passes in shift
and capture at both corners (shift +116.5 ps setup at SS and +6.1 ps hold
at FF, capture +3,016.5 and +6.1 ps) and in func at FF (+6.1 ps), and
fails in func at SS: -11.9 ps, TNS -12.0 ps, on
u_fanout/g_lane[7].valid_q into u_part7/u_loader/in_space. The path leaves
the lane valid register through u_fanout's inverter and five wire
buffers of 50 to 80 ps each before u_part7's pin, so the register's output
logic sits far from its lane; the view's setup arcs lack the partition's
inner derate, which the top's SDC covers only for hold. Scan shift
simulation 952,051 bits PASS, four-state check PASS.
