==================================================
R13 Top closure: chains by leaf, top ECO, new bench
==================================================

Run
===

The top rebuilt from its tree stage on the partition of R12 (commit
93d078a, unchanged), THREADS = 8, with the tree stage, test enable tree
and ECO stage of commits ca96d4b to dbb8664. The partition's sign-off was
run again on its unchanged layout because the bench and the macro models
changed (commit 3c80c39). The trials before the final run were these.

=====  =============================================  ===========================================
Trial  What ran                                       Why it stopped or what it showed
=====  =============================================  ===========================================
R13a   tree stage without the chain reorder, in a     hold buffers 8.50% after the tree stage
       folder of its own
R13b   tree stage with the reorder, to global route   the tree builder's copies of gate 0 and the
                                                      hclk multiplexer were still in place
R13c   ECO without taking hold cells off setup        survey on the routed top: setup -181 ps in
       paths, stopped in its reroute                  func and -62 ps in shift at SS
R13d   ECO with that step, to sign-off                structure, equivalence and the top's gate
                                                      level bench failed on misnamed port nets
R13e   port nets renamed in the ECO, full sign-off    below
R13f   input port buffers, slew step and a setup      the setup repair removed five buffers whose
       repair in the ECO's second round, stopped      nets it did not hand to the reroute
R13    as R13f without the setup repair               did not finish: the machine was replaced;
                                                      rebuilt as R14
=====  =============================================  ===========================================

Causes and fixes by class
=========================

Each class gives the R12 sign-off line, the cause found in R12's routed
top, and the fix.

Test enable distribution
------------------------

R12: "1.09 ns (at most 0.32) scan_enable_u_part0_south/A" and 37 more slew
pins. The column driver above each partition fed its south strip driver
through one unrepeated run of about 300 um down a channel. The south
driver now sits at the foot of a run with a repeater every 60 um. The
bound on test_mode and scan_en (half a shift period, commit ad031a0) now
applies in every mode.

Multiplexer select and test_mode
--------------------------------

R12: "clone_1_u_hclk_mux/_4_/A2 1.79 ns (at most 0.32)". One INVx1 in the
multiplexer drove its select to the multiplexer and to the copy that the
tree builder had made 310 um away; R12's upsizing had reached the driver
of another net. Every non-clock input net of the multiplexer now gets a
repeated run to each load beyond 40 um, which also gave test_mode runs to
u_part0 to u_part2. The copy itself is gone (below).

Tree builder's copies
---------------------

The tree builder had copied gate 0 (clone_1_u_stagger/g_group[0]...) and
the multiplexer's output gate for far clusters. The shift SDC names
shift_g0 on gate 0 only, so in R12 the 2,000 registers behind the copy
were timed on clk in shift, and the copies' names, which hold a '/', did
not read back from the flow's own SPEF. The tree stage now returns each
copy's loads to its original through BUFx12f repeaters every 100 um and
removes the copy and the branch that fed it ("tree copies merged: 2").

Port-register arrival and clock-pin slew
----------------------------------------

R12: "135.93 ps (at most 60), u_retime/out_entry[1069]$_DFF_P_/CLK; 87 of
3235 pins over". A trace of R12's routed top at TT found the slow pins
behind leaf_split copies: leaves that also drove further buffers were not
split by span, and their registers' copy stood at the old leaf. Such
leaves are now split like the others and the copy stands at its
registers' centre. The partitions' pad buffers hung at the pin, where the
last BUFx2 drove the partition's root with 95 ps at TT; they now go ahead
of the last BUFx12f of the partition's chain.

Partition input runs and output ports
-------------------------------------

R12's func setup misses included lane 0's tag into u_part0 (-160 ps at
the top, -352.8 ps flat): the middle fence took every cell of u_fanout, so
the BUFx3 between lane 0's tag register and u_part0's pin sat in the
middle of the row and the run went about 370 um out and back. Runs of
single-load buffers into a partition input that are longer than 1.5 times
the straight line plus 20 um are laid on the line ("partition input runs
laid straight: 113"). out_valid[7] (-89 ps) took its port buffer from a
net that also served the north strip; every output whose net is not one
buffer or inverter beside its pin with no other load gets a BUFx4f there,
fed from the first net of its repeater chain ("output port buffers: 44",
the 42 AHB-Lite outputs among them).

Scan hops and hold buffers
--------------------------

R12: hold buffers 9.01% of the top's cell area. In R13a's tree stage 1,174
of 1,946 hold cells sat on in_data and 763 on scan hops between leaves.
The top segment of each chain is now walked leaf by leaf after the tree,
leaves binned by arrival in 20 ps steps, latest first; leaf changes along
the chains fell from 1,707 to 519, and the chains' hop length grew from
21.9 to 25.5 mm. The tree stage's hold buffers fell from 8.50% (R13a) to
5.44%.

Hold and removal in every mode
------------------------------

R12: hold -38 ps at FF in shift and capture on the status synchroniser,
-18 ps at SS on hwdata[1], -12.5 ps at FF on in_data in func, removal
-117 ps at SS on rst_n at the core reset synchroniser. The flow repairs
hold only with its own SDC, where the host registers run on hclk alone.
The new ECO stage (flow/eco_top.tcl) surveys hold and removal in func,
shift and capture, each mode and corner in a session of its own, mends
each endpoint under 8 ps with delay cells beside its pin under a 10 ps
setup guard in all three modes, routes the whole block again, and runs a
second round on what is left under zero.

R13c, without the first step below, added 294 cells; the survey on the
routed top read setup -181 ps in func (in_valid to the sequencer) and
-62 ps in shift (hresetn to the status words), both through HB4 cells of
the flow's hold repair on the inputs' trunks. The ECO now first takes such
cells off the worst path of every setup miss ("hold cells taken off setup
paths: 5"), and the mend puts the hold delay back beside the endpoints.

=========================  ==========  ==========
ECO, worst slack in ps     before      after
=========================  ==========  ==========
func hold FF               -112.9      +7.1
func hold SS               -84.6       +9.0
func setup SS              -5.1        -29.0
shift hold FF              -126.7      +5.4
shift hold SS              -146.2      +20.6
shift setup SS             +127.1      +119.4
capture hold FF            -125.9      +7.0
capture hold SS            -157.6      +10.4
=========================  ==========  ==========

"Before" is the routed top with the five cells taken off. The stage added
398 delay cells, the router ended with 0 violations and 0 antenna
violations, and the second round found nothing under zero. The full
reroute moved func setup at SS from -5.1 ps to -29.0 ps on the sequencer's
registers behind in_valid, under the guard's 10 ps.

Bench and mutants
=================

The macro models now return X read data in a write cycle, and three runs
check more (commit 3c80c39). With the default draw, `--only
bench,coverage,mutants` gave swa_part 30/30 and 19/20 and swa_top 29/30
and 20/20; the two survivors left change nothing that the specification
fixes (see the commit message).

Sign-off
========

R13e's sign-off of the top (commit 6815a5b) passed structure, equiv,
gatesim (24 runs), bench, coverage, power, lvs, crossings, routing, sdc,
constrained, exceptions, corners, grid and ir (VDD about 1.67%, VSS
1.885% at about 309 mW; their rows in signoff/pending were stale). It
failed on:

- slack: "setup/func/SS -29.0 ps", in_valid to u_sequencer/tile_row[4],
  12 endpoints, TNS -148.6 ps. Every hold and removal item passed in all
  three modes at both corners.
- clocks: port skew of clk 58.8 ps at SS (u_sequencer/tile[1], 13 port
  registers over 50) and of hclk 153.8 ps at SS and 135.7 ps at TT
  (u_regs/error_second, 12 of 200 over 125), the second from the hclk
  multiplexer's copy merged back; clock-pin slew passed.
- electrical: five slew pins (wire3123/A 0.60 ns, 200 um runs along the
  west and east core edges) and the input ports in_valid, rst_n and
  scan_in without a port buffer.

drc, mutants and levels had not reported when the session ended. The
final R13 ECO (input port buffers and the slew step, commit dbb8664) was
running when the machine was replaced; its design was rebuilt from an
empty build folder as run R14.
