===============================================================================
Run R28 and release 1.0.2
===============================================================================

Changes
=======

Release 1.0.2 mends two faults of the configuration crossing at the first
transfers after rst_n alone (c568a33), feeds the top's static IR from a
bump array at 50 um pitch with the rails taking turns (a168627), on an M8
and M9 mesh whose rails alternate every 3.125 um (b2b08e3), and adds a
setup mend of the routed top in the sign-off modes (bb46d9c). The bench
has a test for each fault (d424657).

Run
===

R28 is one build folder (a link to a folder under /var/cache, empty at
the start) on a machine that reported an AMD EPYC with 15 cores (family
25, model 1, AVX2 and FMA, no AVX-512) and 47 GB, with OpenROAD 26Q2,
Yosys 0.69 and signoff 1.6d. It was built in steps, each at THREADS = 10,
from a clone with an empty HOME:

=======================================  ========  ==============  ==========
Step                                     Commit    Time            Result
=======================================  ========  ==============  ==========
make swa_part                            aa251d8   17:37 to 18:29  exit 0
make swa_top                             b2b08e3   18:53 to 19:55  exit 0
swa_part sign-off                        d424657   19:33 to 20:17  PASS
recording run of the top                 d424657   20:24 to 20:35  slack FAIL
make swa_top-final (stage 6_mend)        bb46d9c   20:40 to 20:44  exit 0
recording run of the top                 bb46d9c   20:46 to 20:56  figures
make signoff RELEASE=1                   50e3305   20:58 to 22:15  see below
make swa_top (trim of 14 rounds)         4534a9c   22:20 to 22:22  exit 0
top half of flow/signoff.sh              4534a9c   22:23 to 23:17  every step
=======================================  ========  ==============  ==========

The partition's inputs are the same at every one of these commits, and
its build equals R24's to R27's (1_synth.v
f619427b82bb910d, final DEF bb819cf4d04a7e5e); its sign-off gave their
figures, setup +8.211 ps at SS and hold +6.640 ps at FF. The top's build
of b2b08e3 was taken on by later steps, since bb46d9c adds a stage after
its last one, 50e3305 changes runs/signoff.csv only and 4534a9c changes
the trim's settings. make signoff found every stage of both levels
current. Its partition half passed (below); its top sign-off failed the
clocks check and was stopped at 22:15, after the IR, mutant and slack
checks had passed. The top half of flow/signoff.sh then ran again on the
rebuilt trim, by the same commands from a script outside the repository.

Setup mend
==========

The first recording run of the top read setup at SS of -4.12 ps in shift,
from u_status_sync/host_word[148] to hrdata[4]. In test mode the register
file runs on group 0's clock through u_hclk_mux, and its output paths get
the tester's 0.4 ns. The status word sits in the middle fence and the
register file at the west end, with three BUFx16f repeaters between them.
The flow's SDC runs the host registers on hclk alone, where the same path
had +376 ps, and the ECO repairs no setup, so no stage had timed it.

The stage 6_mend (flow/mend_top.tcl) swapped the 9 RVT logic cells of that
path to LVT, with no new route:

=======  ========================  ========================
Mode     setup at SS, before, ps   after, ps
=======  ========================  ========================
func     +36.01                    +36.01
shift    -4.12                     +28.49
capture  +2,972.73                 +2,972.73
=======  ========================  ========================

Hold at FF read +7.62 ps in every mode before and after. Run on the trim's
database with MEND_ROUNDS = 0, the stage failed as it must ("setup at SS
or hold misses after the mend: shift slow").

Top build
=========

The flow's reports of the final database (flow SDC): setup +36.0 ps at
SS, hold +7.6 ps at FF, 16,184 cells, 2,443.8 um2, hold buffers 7.15% of
the cell area. The top's synthesized netlist has 8,447 cells (8,439 in
1.0.1), and its final DEF hashes to 67cbc9cc588ebe3d before the trim's change.

IR estimate of the grid
=======================

Before the top's build, the bump map and the mesh were estimated on the
top's floorplan and grid (built at the same settings in a scratch folder)
with OpenROAD's PDNSim, each partition drawing 38.65 mW at its pins, the
top's own cells left out, and M8 and M9 taken at 0.4 ohm/sq, the value at
which R27's map read close to R27's sign-off figures. The scripts of this
estimate were not kept in the repository.

=======================  ====================  =======  =======
Mesh                     Bump map              VDD      VSS
=======================  ====================  =======  =======
rails every 12.5 um      R27's                 1.74%    1.99%
rails every 12.5 um      50 um array           5.56%    3.13%
rails every 6.25 um      50 um array           2.05%    2.04%
rails every 3.125 um     50 um array           0.83%    1.16%
=======================  ====================  =======  =======

R27's sign-off read 1.667% and 1.885% on its map.

Sign-off
========

Partition. SIGNOFF PASS with --release at 50e3305, 29 passed (frozen,
antenna, rebuilt, levels and faults not applicable), setup +8.211 ps at
SS and hold +6.640 ps at FF, IR 0.232% VDD and 0.220% VSS at 36.84 mW;
its shift run passed power and IR (0.026% and 0.034% at 9.6 mW).

Clocks. The first top sign-off, at 50e3305, failed one check::

  fail port_skew/func/SS/clk: 0.054584 ns (at most 0.05),
    u_sequencer/tile_row[5]$_SDFFE_PN0P_/CLK at 0.8453, mean 0.7907;
    4 of 2593 port registers over
  fail port_skew/func/TT/clk: 0.050644 ns (at most 0.05)

The trim had stopped after its 6 rounds with 8 leaves over 45 ps and its
latest port register 61.5 ps after the mean in its own view, and saved
its database without a word. 4534a9c gives it 14 rounds and makes it fail
above 48 ps; the rebuilt trim ended after round 11 at 44.8 ps with 83
swaps, and the mend swapped the same 9 cells.

Top. The top half at 4534a9c ended at 23:17 with "signoff: every step
passed". swa_top SIGNOFF PASS with --release, 30 passed (frozen,
antenna, rebuilt and faults not applicable); the record check found the
figures of 50e3305's recording within 2%.

==================================  ============================================
Figure                              R28
==================================  ============================================
setup at SS, func / shift           +29.2 / +28.5 ps
setup at SS, capture                +2,972.9 ps
setup func at TT / FF               +165.8 / +238.2 ps
hold at FF, every mode              +7.6 ps
port registers against the mean     clk 38.1 ps SS, 39.1 TT, 40.3 FF
static IR, dense                    0.752% VDD, 1.112% VSS at 309.7 mW
static IR, shift                    0.094% VDD, 0.121% VSS at 3.52 mW
worst slew at SS                    313.8 ps, output_port_25/A (limit 320)
placed cells, cell area             16,246, 2,446.5 um2
wire length, DRC                    250,379 um, 0 violations
mutants, coverage                   29/30 and 20/20; 99.7% lines, 98.3% branches
==================================  ============================================

The own checks passed: SLVT 0.25% at the partition and 0.66% at the top,
hold buffers 6.84% and 7.15%, the outlines, and flat timing (setup at SS
+16.4 ps func, +28.5 ps shift, +2,973.0 ps capture; hold at FF +6.5 ps
in every mode); their bad cases failed as meant. The scan shift
simulation passed with 952,058 bits and 878,828 group clock checks, and
its bad case failed; the four-state check and its bad case passed. The
IR maps in doc/images were drawn from R28's tables.

Not done
========

R28 is one run, built in steps at five commits, not a run from an empty
folder at one commit, and no second run of release 1.0.2 was made. The
top's stage hashes were not compared with another build. The top's
recorded figures in runs/signoff.csv come from the build before the
trim's change; the release run's record check found them within 2%.
The mean clock arrivals at TT were not logged.
