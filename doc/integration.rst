=========================
SWA Integration Notes
=========================

Chip integration and test of the sparse activation window assembler


1 Design
========

swa_top is a hard block of 891.216 x 220.320 um in ASAP7. It holds eight
copies of the partition swa_part in one row, u_part0 in the west to u_part7
in the east, between a north strip of input registers and a south strip of
output registers. The activation stream enters at the north edge, the eight
credit streams to the multiply array leave at the south edge, and the
AHB-Lite registers sit at the west edge. The block is delivered as GDS of
both levels, the partition's abstract and timing models, netlists, SPEF and
the SDC of each mode.

The figures below come from run R30, one `make signoff RELEASE=1` of
release 1.0.3 (commit 2d1f535) from an empty build folder, in which both
levels passed sign-off, unless a figure names another run (see the run
table). Where a figure has not been measured, this is said.


2 Ports and Budgets
===================

The ports are placed by edge, with each lane's ports above or under its
partition. North and south ports are on M5 and east and west ports on M4,
each a 0.024 x 0.240 um shape at the die edge. The ports by edge are
listed below.

=====  =====  ====  ===================================================================
Edge   Ports  Pins  Signals and position
=====  =====  ====  ===================================================================
north  582    M5    in_data lane g above u_part{g}, in_valid, in_ready, clk, rst_n,
                    test_mode and scan_en between u_part3 and u_part4
south  1,984  M5    out_valid, out_last, out_count and out_entry of lane g under
                    u_part{g}, out_credit[g] with them, about 0.41 um apart
west   96     M4    hclk, hresetn, AHB-Lite signals and scan_out, facing the north strip
east   8      M4    scan_in, facing the north strip
=====  =====  ====  ===================================================================

Every output except scan_out comes from a register. The external budgets
are counted from the mean clock arrival at the top's clk registers, not
from the clk port, and are given below for functional mode. The SDC drives
each input with a BUFx2_ASAP7_75t_R and loads each output with 5 fF.

The outside edge of a budget is the ideal clock edge delayed by that mean
arrival, a number at each corner (mean_clock_arrival in the SDC): the
neighbour's launch and capture registers take none of this block's
derates, and no reconvergence credit from its tree. A neighbour budgets
against the same edge, so it needs the mean arrival at each corner; the
table at the end of this section gives it from the last clean run.

==========================================  =====  ======  ========  ========  ======================
Ports                                       Dir    Clock   Max ns    Min ns    Left inside, SS
==========================================  =====  ======  ========  ========  ======================
in_valid, in_data                           in     clk     0.5       0         0.47 ns
in_ready                                    out    clk     0.5       0         0.47 ns
out_valid, out_last, out_count, out_entry   out    clk     0.4       0         0.57 ns
out_credit                                  in     clk     0.4       0         0.57 ns
hresetn, hsel, haddr, htrans, hwrite,       in     hclk    1.1       0         1.33 ns
hsize, hwdata, hready
hreadyout, hresp, hrdata                    out    hclk    1.1       0         1.33 ns
test_mode, scan_en, scan_in                 in     clk     0.5       0         \-
scan_out                                    out    clk     0.5       0         \-
==========================================  =====  ======  ========  ========  ======================

The time left inside is the period less the budget and the setup
uncertainty (specification, section 7.4). No path runs from an h* input to
an h* output in one hclk cycle. rst_n has no budget in functional mode,
because it is asserted asynchronously and reaches only the reset
synchronizer, within one clk period. In shift and capture every port,
the AHB-Lite ports included, is timed against the tester's clk with the
budgets above, and rst_n is then an ordinary input of 0.5 ns. In
functional mode scan_in keeps its minimum of 0 and is bounded at 5 ns in
place of its 0.5 ns, since with scan_en low no scan flop samples SI;
checks/scan_in_select.py proves that on each level's routed database.

The clock reaches the port registers through the top's tree, with the
north strip's input registers early and the south strip late
(specification, section 11.1). The port registers sit within 38.9 ps of
their mean at SS, 38.0 ps at TT and 38.9 ps at FF (limit 50 ps), and the
hclk port registers within 62.8 ps at SS (limit 125 ps). The chip's
launch and capture clocks must be balanced to the mean arrival, which
the table gives per mode and corner from the top's sign-off (ps from the
clock port; flat timing takes the same values as mean_clock_arrival).

========  ======  =========  =========  =========
Mode      Clock   SS         TT         FF
========  ======  =========  =========  =========
func      clk     782.074    588.484    478.929
func      hclk    364.396    282.997    236.980
shift     clk     763.640    566.811    455.059
capture   clk     783.777    589.075    478.854
========  ======  =========  =========  =========


3 Clocks and Resets
===================

3.1 Clocks
----------

clk and hclk are asynchronous to each other, and no phase relation is
assumed between them. Their requirements are listed below.

=======  =========  ==========  ==============  ===========================================
Clock    Mode       Frequency   High time       Note
=======  =========  ==========  ==============  ===========================================
clk      func       1.0 GHz     0.5 ns          setup uncertainty 30 ps, hold 10 ps
hclk     func       400 MHz     1.25 ns         setup uncertainty 75 ps, hold 10 ps
clk      shift      400 MHz     0.4 ns          300 / 10 ps, 100 MHz a group (section 9.1)
clk      capture    100 MHz     5.0 ns          300 / 10 ps, all groups take the same pulse
=======  =========  ==========  ==============  ===========================================

hclk may be stopped between AHB-Lite transfers. The core goes on, and the
status copies refresh once hclk runs again.

In test_mode the register file runs on group 0's clock through u_hclk_mux,
so hclk is not used, and the AHB-Lite ports are timed against clk.

3.2 Core reset rst_n
--------------------

rst_n is asserted asynchronously and released synchronously. While it is
asserted, in_ready and every out_valid are low, also with clk stopped, and
out_credit is ignored. The other clk-domain registers clear at the first
clk edge after the assertion. The release passes a two-flop synchronizer
on clk and one more register, so the top's copies of the reset release at
the third clk edge after rst_n rises and the partitions' reset registers
at the fourth. rst_n must stay asserted for at least 10 clk cycles with
clk running, so that every synchronous reset acts and the hclk domain sees
it.

rst_n clears the clk-domain state of the top and the partitions. The
credits of each lane return to CREDIT_DEPTH, beats and windows in the block
are lost, and the counters clear. The multiply array must therefore empty
its beat buffer and cancel its pending credits while rst_n is asserted, and
never return a credit for a beat that it took before rst_n. A credit of an
older beat would let the block overfill the array. AHB-Lite reads are
served during rst_n, and control writes get ERROR.

3.3 Fabric reset hresetn
------------------------

hresetn is synchronous to hclk and needs hclk running. While it is
asserted no AHB-Lite transfer is taken, hreadyout is 1 and hresp 0. The
core keeps its configuration and goes on with its images, and the stream
ports do not change. CTRL and GEOMETRY return to their reset values, and
the status registers keep showing the core. In test_mode the tester holds
hresetn high.

3.4 First access after each reset
---------------------------------

Each reset can be applied alone, also in mid-traffic. What the first
access after each reset does is given below (interface document, section
10).

=========  ========================================  ============================================
Reset      First AHB-Lite access                     First stream beat
=========  ========================================  ============================================
rst_n      served normally in the first hclk         in_ready stays low until the configuration
           cycle. Reads are OKAY, and STATUS can     has come back from the register file,
           show core_reset 1 for up to three hclk    within 15 clk cycles after release if a
           cycles. Control writes get ERROR while    CTRL or GEOMETRY write or a BIST start has
           core_reset reads 1, and all but the       been accepted since hresetn. The first beat
           enable-clear write while pending reads 1  taken is position (0, 0) of a new image, so
                                                     the source restarts the cut image
hresetn    served normally in the first hclk         not affected. The core goes on with the
           cycle. Reads are OKAY and STATUS.pending  configuration it holds
           reads 1 until status has come back.
           Control writes other than the
           enable-clear write get ERROR until then
=========  ========================================  ============================================

After hresetn alone, software disables the core, waits for
STATUS.core_enable, STATUS.busy and STATUS.pending to read 0, and programs
it again. An enabled core whose configuration has returned after rst_n
runs again without a register write.


4 Credit Contract
=================

Each south lane has no ready signal. The block sends a beat only against a
credit, and the array must take every beat. Each lane starts with
CREDIT_DEPTH = 24 credits after rst_n. The array returns one credit with
one cycle of out_credit high, at most one a cycle on each lane, and never
more credits than the beats it has taken. It must hold CREDIT_DEPTH beats
per lane, because the block can send that many before any credit returns.

The array returns a credit R + 1 cycles after the beat reaches its ports,
where R is its turnaround. The loop of a beat that enters the compactor at
edge t is given below.

==========  ===============================================
Edge        Event
==========  ===============================================
t+8         beat on the out_* ports
t+9+R       array drives out_credit high
t+10+R      top credit register samples it
t+11+R      partition credit register is set
t+12+R      the credit counts for an issue decision
==========  ===============================================

The loop is 12 cycles at R = 0. Full rate needs CREDIT_DEPTH >= 11 + R +
b for windows of b beats, so dense windows (b = 5) keep full rate for R up
to 8 and single-beat windows for R up to 12. The bench's workload run
measured 960 cycles for a dense tile of 192 windows at R = 8, and a window
latency of 8 cycles from issue to its first beat, on the RTL and on the
final netlists of both levels together. The latency is
the same for every window and never exceeds 11.


5 Power Pins and Bumps
======================

The block has one supply, VDD and VSS. The grid of each level is listed
below.

=========  ======  ====================================================
Level      Layer   Grid
=========  ======  ====================================================
partition  M1, M2  rails 0.018 um wide on every row, 0.54 um pitch
partition  M5      straps 0.120 um wide, pairs every 2.16 um
partition  M6      straps 0.288 um wide, pairs every 4.32 um, the
                   partition's power pins
top        M7      straps 0.544 um wide, pairs every 10.8 um, crossing
                   the partitions' M6 pins
top        M8, M9  straps 2.0 um wide, VDD and VSS alternating every
                   3.125 um, the top's power pins on M9
=========  ======  ====================================================

Signals use M1 to M7 at the top and M1 to M6 inside the partitions, so M8
and M9 carry power alone. The block is fed from the chip's bump array at
50 um pitch in x and y, with VDD and VSS taking turns from site to site.
The IR analysis places 18 x 4 sites on the die, given below in die
coordinates, with VDD on the sites where k + j is even and VSS on the
others, 36 bumps a rail.

=====  =====  ==============================  ==============================
Rail   Bumps  x, um                           y, um
=====  =====  ==============================  ==============================
VDD    36     19.973 + 50k, k = 0 to 17       35.16 + 50j, j = 0 to 3, k + j
                                              even
VSS    36     19.973 + 50k, k = 0 to 17       35.16 + 50j, j = 0 to 3, k + j
                                              odd
=====  =====  ==============================  ==============================

Each site lies midway between a VDD and a VSS M9 strap. The analysis takes
each bump as a pad about 16 um across that feeds the two M9 straps of its
rail under it, at three points 6 um apart along each. The chip's array
may sit at another offset, since the mesh is the same every 6.25 um, but
it must keep the pitch and the alternation, and a bump of each rail must
cover its rail's straps, or the top's drop must be analysed again on the
chip's map.

The static drop is limited to 3% at 1.25 times the workload's power, which
is 2.4% at the measured power. It is split as 2.0% for the top, from the
bumps to the partitions' power pins, and 0.4% inside the partition. The
measured drops are listed below.

=========  ==========================  ==========================  ======  ====
Level      Workload                    Drop                        Bar     Run
=========  ==========================  ==========================  ======  ====
swa_part   dense tiles, 36.8 mW        0.232% VDD, 0.220% VSS      0.4%    R30
swa_part   scan shift, 9.6 mW          0.026% VDD, 0.034% VSS      0.4%    R30
swa_top    dense tiles, 309.6 mW       0.752% VDD, 1.112% VSS      2.0%    R30
swa_top    scan shift, 3.52 mW         0.098% VDD, 0.127% VSS      2.0%    R30
=========  ==========================  ==========================  ======  ====

Both levels meet their bars in both workloads. At the top the worst VDD
point lies in u_part4 and the worst VSS point in u_part7 at the east end. The top's shift figure counts its own cells, and the partitions'
shift power is the partition's row. The IR maps of these runs are in
doc/images (ir_LEVEL_WORKLOAD_NET.png).


6 Partition Abstract
====================

swa_part.lef describes the partition as a CLASS BLOCK macro of 100.656 x
196.560 um, written from the routed partition. Its pins are
listed below.

==========  =====  =====  ==========================================================
Edge        Pins   Layer  Placement
==========  =====  =====  ==========================================================
north       105    M5     clk in the middle and the others in bus and bit order,
                          about 0.92 um apart
south       248    M5     out_* and out_credit in bus and bit order, about 0.39 um
                          apart, in the same order as the top's lane ports
east        8      M4     scan_in[i] at y = 14.16 to 182.35 um
west        8      M4     scan_out[i] at the same heights as scan_in[i]
inside      89     M6     44 VDD and 45 VSS straps, 0.288 um wide, across the core
==========  =====  =====  ==========================================================

Each signal pin is a 0.024 x 0.240 um shape on the 0.048 um track grid of
its layer. scan_in and scan_out of a chain sit at the same height, so the
hop from one partition to the next crosses one channel straight. The
abstract blocks M1 to M6 over the whole outline, besides the
threshold-voltage layers. The top therefore routes over a partition only
on M7 and above, and reaches its pins at the edges. The M7 straps of the
top grid cross the partition and join its M6 power pins.


7 Partition Timing Model
========================

The timing model is written for three corners, listed below, from the
routed partition with its extracted parasitics.

=========================  ======  =======  =====  ====================================
File                       Corner  Voltage  Temp   Clock latency, earliest to latest
=========================  ======  =======  =====  ====================================
swa_part_slow.lib          SS      0.63 V   100 C  213 to 371 ps
swa_part_fast.lib          FF      0.77 V   0 C    127 to 233 ps
swa_part_typical.lib       TT      0.70 V   25 C   159 to 281 ps
=========================  ======  =======  =====  ====================================

Each corner is written in its own session, because with several corners
loaded every view takes the slow corner's clock-to-output. The session
reads the partition's flow constraints without the SDC's driving cell,
which the model would otherwise count into every arc, about 25 ps on each.
The derates are set to 1.0: write_timing_model leaves them out in any case
(the views of R14 came out byte for byte the same with the SDC's 5% on).
The top derates the model's delay arcs with its own 5%, but a setup or
hold arc at an input holds the partition's inside clock and data paths,
which no derate at the top reaches. On R14 the top read the hold of
u_part2/in_data[29] at FF 22.6 ps better than flat timing did (+9.5
against -13.0 ps). Setup at the boundary misses the same derate, about
20 ps at SS. The top's SDC therefore gives the partitions' clock pins the
core clock's uncertainty and 20 ps more, for setup and for hold; an
integrator using the model elsewhere needs the same. Both are set on the
pins, since in OpenSTA a pin's uncertainty replaces its clock's for both
checks, and one given alone leaves the other at zero. The setup figure
is at least hclk's 75 ps, because the sign-off command reads a pin's
uncertainty against every clock's bar: 75 ps in func, 320 ps in shift
and capture, and 30 ps of hold in every mode. Flat timing reads the
boundary with the partitions' netlists and no view. The model
holds setup and hold arcs at the registered inputs, clock-to-output arcs
and the clock tree latency. The earliest latency is at the macro clock
pins, which are tapped ahead of the registers.

The model leaves out the points below.

* Paths inside the partition, which are signed off on the partition
  itself.
* Crosstalk delay, which OpenSTA does not compute at either level.
* On-chip variation on the paths inside the partition (see above).
* The case analysis of each mode. The model is written with scan_en free,
  so it keeps the arcs from scan_in to the first scan flop of each chain,
  which func mode does not need; the top bounds scan_in at 5 ns in func
  (checks/scan_in_select.py proves that no register samples it there).
* Power, pin limits (maximum slew and capacitance) and minimum pulse width.
  Without a slew limit on the input pins, the top's repair and sign-off
  left the nets into them unchecked, and one net reached u_part7/in_tag[2]
  with 1.6 ns of slew (T24). The top's SDC therefore holds every pin of
  the design, the partitions' pins included, to 320 ps, the limit that
  the kit's cells carry; an integrator should hold the same limit at the
  partition's inputs.
* Separate modes. One set of arcs serves func, shift and capture.

The macros have a typical Liberty view only, which the partition's SDC
derates by 10% each way at every corner. For flat timing, the partition's
SPEF carries the wire from each input pin to its first cell: the flat
runs find 808 of 808 loaded partition input nets with their inner wire
(in R11, 877 had none).


8 SRAM Models
=============

The platform's model of fakeram_256x64 ORs each write into the old word,
and that of fakeram7_128x64 has no body. All simulation therefore uses the
project's own models of both macros. They overwrite the word, return read
data one cycle after the edge, and give X while the chip enable is low and
in a write cycle.
The results that rest on these models are the points below, and each is
marked as an estimate.

* The bench on RTL and on the final netlists, with the window latency and
  tile cycles of section 4.
* The BIST runs and their cycle counts of section 9.3.
* The macro power of the IR analysis of section 5, which uses the
  specification's figures (0.9 mW per 128x64 and 1.4 mW per 256x64 at one
  access a cycle, 0.05 mW idle) beside the macros' typical Liberty.


9 Test Engineering
==================

9.1 Shift and capture
---------------------

test_mode is held high for the whole test. It bypasses the reset
synchronizer, so the tester drives the core reset from rst_n, and it puts
the register file on group 0's clock. hresetn is held high. Macro chip
enables are forced low while scan_en is high.

In shift, scan_en is high and the tester drives clk at 400 MHz with a high
time of 0.4 ns. The four group gates each pass one clk pulse in four, so
each group shifts at 100 MHz, as listed below.

=========  =====================  =======  =======
Clock      Drives                 Rise ns  Fall ns
=========  =====================  =======  =======
shift_g0   top, u_part0, u_part1  0.0      0.4
shift_g1   u_part2, u_part3       2.5      2.9
shift_g2   u_part4, u_part5       5.0      5.4
shift_g3   u_part6, u_part7       7.5      7.9
=========  =====================  =======  =======

The closest edges of two groups are 2.1 ns apart. The group counter is
cleared while scan_en is low, so every shift starts with group 0, and a
shift must be a multiple of four clk pulses. In capture scan_en is low, all
group gates are open, and every group takes the same clk pulse, at a
period of 10 ns.

scan_en reaches the partitions through a buffer tree, per group and
then per partition, that the tree stage builds (flow/scan_enable_top.tcl).
The top's SDC bounds what scan_en and test_mode reach to 5 ns, half a
shift period, and the tester keeps at least one shift period (10 ns)
between a switch of scan_en and the next clk pulse; the worst of these
paths keeps 3.0 ns of the 5 ns at SS.
Shift and capture hold pass at both corners with the stagger offsets
applied: at the top +8.1 ps at FF and +8.5 ps at SS in shift and +4.6
ps at FF and +18.0 ps at SS in capture, in the partition +6.6 and +27.8
ps.

9.2 Chains
----------

The block has 8 chains. Chain i enters at scan_in[i] on the east edge,
passes chain i of u_part7 down to u_part0, then the top's chain i, and
leaves at scan_out[i] on the west edge. Every hop stays in its group or
goes to an earlier one. Every scan flop is an SDFHx1 with only QN, so a
chain returns scan_in inverted when its length is odd. The lengths are
listed below.

Chain lengths, from the stitch reports (doc/scan_tables.rst gives every
segment):

=====================  ==============  ===========  =====
Chain                  Chains          Flops        Run
=====================  ==============  ===========  =====
block chain            0 to 5          9,154        R30
block chain            6 to 7          9,153        R30
=====================  ==============  ===========  =====

A full load takes 4 x 9,154 = 36,616 clk pulses, 91.5 us at 2.5 ns. The
stagger counter, the two flops of the reset synchronizer and the other
registers with an asynchronous reset (specification, section 6) are not
scanned. The document SWA Scan Chains and Shift Groups gives each segment
in shift order. The scan shift simulation on the final netlists of
both levels passes, with 952,058 bits and 878,828 group clock checks.

9.3 Memory BIST
---------------

Each partition runs March C- on its seven macros, with a solid and a
checkerboard background, in 5,125 clk cycles. BIST is run through the
registers as follows, with the core in functional mode.

1. Check that STATUS.configured reads 1. After rst_n this needs a CTRL or
   GEOMETRY write or a BIST start accepted since hresetn.
2. Leave CTRL.enable at 0 and wait until STATUS.busy, STATUS.core_enable
   and STATUS.pending read 0.
3. Write 1 to BIST_CTRL. BIST_STATUS then reads running 0xFF, and in_ready
   is low while BIST runs.
4. Poll BIST_STATUS until done (bits 15:8) reads 0xFF.
5. Read fail (bits 23:16) of BIST_STATUS, and BIST_FAIL0 and BIST_FAIL1
   for the failing macros of each partition.

A passing run reads BIST_STATUS 0x0000_FF00 and both BIST_FAIL registers 0.
A fail map bit of u_part{k} stands, from bit 0, for u_bank0 to u_bank3,
u_bitmap, u_halo0 and u_halo1. On the partition's final netlist the bench
read done 5,150 and 5,165 clk cycles after the start write, through both
crossings and its polling (R09). rst_n during a run stops it with done 0.

9.4 Shift power
---------------

The partition's shift power is 9.6 mW (the testbench's shift run of
1,200 shifts at 2.5 ns), 3.1 mW of it in the macros, which their
wrappers hold idle in shift. The top's own cells take 3.52 mW in the same
workload, so the whole block shifts at about 8 x 9.6 + 3.5 = 80 mW.
