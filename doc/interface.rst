==================
SWA Interface
==================

Ports, protocols and registers of the sparse activation window assembler


1 Design
========

The block takes a 576-bit activation stream on its north edge and sends
the nonzeros of 3x3 windows to eight lanes of the multiply array on its
south edge, one lane for each group of eight channels. It is configured and
tested through AHB-Lite registers on its west edge. The core runs on clk
at 1.0 GHz and the registers on hclk at 400 MHz, asynchronous to clk. The
windows, taps and issue order are defined in the specification, sections 2
and 3. This document gives what can be seen at the ports of swa_top and of
its partition swa_part.


2 Ports of swa_top
==================

Every output comes from a register, scan_out aside. The ports are listed
below. Lane g of a bus sits above or under u_part{g}.

============  ====  =====  =====  ======  =================================================
Port          Dir   Width  Edge   Clock   Meaning
============  ====  =====  =====  ======  =================================================
clk           in    1      N      \-      core clock, 1.0 GHz
rst_n         in    1      N      \-      core reset, active low, asserted asynchronously
in_valid      in    1      N      clk     a beat is offered (middle of the edge)
in_ready      out   1      N      clk     the block takes a beat (middle of the edge)
in_data       in    576    N      clk     lane g at [72g+71:72g]
out_valid     out   8      S      clk     lane g carries a beat
out_last      out   8      S      clk     last beat of a window
out_count     out   40     S      clk     entries in the beat, lane g at [5g+4:5g]
out_entry     out   1920   S      clk     16 entries, lane g at [240g+239:240g]
out_credit    in    8      S      clk     one credit returned on lane g
hclk          in    1      W      \-      AHB-Lite clock, 400 MHz
hresetn       in    1      W      hclk    AHB-Lite reset, active low
hsel          in    1      W      hclk    slave select
haddr         in    12     W      hclk    byte address
htrans        in    2      W      hclk    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
hwrite        in    1      W      hclk    write transfer
hsize         in    3      W      hclk    transfer size, only word (3'b010) is legal
hwdata        in    32     W      hclk    write data
hready        in    1      W      hclk    bus HREADY
hreadyout     out   1      W      hclk    transfer done
hresp         out   1      W      hclk    OKAY 0, ERROR 1
hrdata        out   32     W      hclk    read data
test_mode     in    1      N      static  scan test mode
scan_en       in    1      N      clk     scan shift enable
scan_in       in    8      E      clk     chain inputs, in shift
scan_out      out   8      W      clk     chain outputs, in shift, low until scan insertion
============  ====  =====  =====  ======  =================================================


3 Ports of swa_part
===================

The partition is placed eight times. Its clk pin carries the clock of its
scan group, and all its ports are timed against that clock. Every output
comes from a register, scan_out aside. The ports are listed below.

================  ====  =====  =====  ===========================================================
Port              Dir   Width  Edge   Meaning
================  ====  =====  =====  ===========================================================
clk               in    1      N      group clock (middle of the edge)
rst_n             in    1      N      reset, active low, from a top register, asynchronous assert
in_valid          in    1      N      a beat arrives, the top's registered accept
in_data           in    72     N      lane data
in_tag            in    14     N      position tag of the beat
in_space          out   1      N      the loader can take four more beats
cfg_stride        in    1      N      0 for stride 1, 1 for stride 2, static while enabled
busy              out   1      N      a beat, tile, window or output beat is held
bist_start        in    1      N      one-cycle pulse that starts March C-
bist_busy         out   1      N      BIST running
bist_done         out   1      N      a run has ended, cleared by bist_start and rst_n
bist_fail         out   1      N      the last run found a fault, valid with bist_done
bist_fail_map     out   7      N      failing macros, bits 0 to 6 for u_bank0 to u_bank3,
                                      u_bitmap, u_halo0 and u_halo1
out_valid         out   1      S      beat valid
out_last          out   1      S      last beat of a window
out_count         out   5      S      entries in the beat, 0 to 16
out_entry         out   240    S      16 entries
out_credit        in    1      S      one credit, from the top's credit register
test_mode         in    1      N      scan test mode
scan_en           in    1      N      scan shift enable
scan_in           in    8      E      chain inputs
scan_out          out   8      W      chain outputs, low until scan insertion
================  ====  =====  =====  ===========================================================


4 Input Stream
==============

A beat is accepted at a rising edge of clk when in_valid and in_ready are
both high. in_data holds the same position for all eight lanes, in the
format of section 2.1 of the specification. The source may change in_data
and in_valid freely while in_ready is low. Beats arrive in the position
order of section 2.2 of the specification, and one image follows another
with the same configuration until software changes it.

in_ready is high when the core is configured and running, no BIST runs,
and every partition had in_space high in the cycle before. The core runs
while its copy of CTRL.enable is 1 or an image is open, so a disable that
arrives in the middle of an image takes effect after its last beat. A beat
accepted at edge j reaches the partitions at edge j+1 with its tag. The tag
fields are given in section 5.3 of the specification.

The partition's in_space falls while fewer than four loader FIFO entries
will be free after the current edge, because up to three more beats can
reach it before in_ready falls.


5 Output Stream and Credits
===========================

5.1 Beats
---------

A lane sends one beat in each cycle that its out_valid is high. There is no
ready signal, because the block sends only against credits. Entry k of a
beat sits in out_entry[15k+14:15k] as {tap[3:0], channel[2:0], value[7:0]}.
out_count gives the number of entries, from 0 to 16, and the entries at or
above it are zero. out_last marks the last beat of a window. An empty
window gives a single beat with out_count 0 and out_last 1. out_last,
out_count and out_entry carry data only while out_valid is high, and are
zero in any cycle without a beat, except in the first two clk cycles after
rst_n is asserted, when they can still hold the last beat. The partitions
clear them while their reset is applied, and the top's retiming registers
copy them without a reset of their own, so before the first reset they can
be unknown. The entries, beats and windows come in the order of sections
2.5 and 2.6 of the specification, so the array can count windows and beats
without coordinates.

5.2 Credits
-----------

Each lane starts with CREDIT_DEPTH = 24 credits after rst_n. A beat uses
one credit, and the array returns it with one cycle of out_credit high.
The array may return one credit a cycle on each lane, in consecutive
cycles if it wishes, and never more credits than the beats it has taken.
It must hold 24 beats per lane.

A window issues only when its lane holds credits for all its beats, and
takes them all at once. A window therefore never stops part way, and its
beats leave in consecutive cycles. Full rate for dense windows needs each
credit back within R + 1 cycles of its beat, with R at most 8
(specification, section 4.7).

5.3 Integration rule at reset
-----------------------------

The array must empty its beat buffer and cancel its pending credits while
rst_n is asserted, and must not return a credit for a beat taken before
rst_n. The block sets its count back to 24 and ignores out_credit from the
assertion of rst_n until its internal reset has ended, a few edges after
rst_n rises.


6 Window Latency
================

The latency of a window is defined from port events, so that it can be
measured on any netlist. Let e be the rising edge of clk at which the top
samples the out_credit pulse that completes the credits of a window that
waits only for credits. The window issues at edge e+2, and out_valid of
its first beat rises at edge e+2+L. L is 8 for every window and must
never exceed 11.

To measure L, the testbench withholds credits on a lane until it is quiet,
then returns exactly the credits that the next window lacks, and reads the
edge of its first beat. L is the same on every lane and at both strides.


7 Registers
===========

7.1 Map
-------

The registers are 32-bit words at the byte offsets below. Bits that a
field does not name read 0 and are ignored on writes.

======  ============  ======  ============  ===============================================
Offset  Name          Access  Reset         Content
======  ============  ======  ============  ===============================================
0x00    ID            RO      0x5357_0106   block identifier, with TILE_ROWS = 6
0x04    CTRL          RW      0x0000_0000   enable and stride
0x08    GEOMETRY      RW      0x0000_0101   image size in tiles
0x0C    STATUS        RO      0x0000_0010   core and crossing state
0x10    BIST_CTRL     WO      reads 0       BIST start
0x14    BIST_STATUS   RO      0x0000_0000   BIST state per partition
0x18    BIST_FAIL0    RO      0x0000_0000   fail maps of u_part0 to u_part3
0x1C    BIST_FAIL1    RO      0x0000_0000   fail maps of u_part4 to u_part7
0x20    INPUT_COUNT   RO      0x0000_0000   beats accepted since rst_n, wrapping
0x24    WINDOW_COUNT  RO      0x0000_0000   windows completed on lane 0 since rst_n,
                                            wrapping
======  ============  ======  ============  ===============================================

The reset values are those read after both resets. STATUS.core_reset
follows rst_n and is shown as 0 above. STATUS, BIST_STATUS, BIST_FAIL0,
BIST_FAIL1 and the two counters are copies of clk-domain state, which the
status crossing refreshes so that a word read is at most 10 hclk cycles old
at the rated clocks. rst_n clears their clk-domain sources. The clk-domain
busy flag and both counters are registered from events across the row, so
they follow those events one or two clk cycles later than the other fields
(specification, section 5.6). hresetn alone resets CTRL and GEOMETRY, and
sets STATUS.pending, but the status copies keep showing the core (section
10.2).

7.2 Fields
----------

The fields of each register are given below.

============  =======  ==============  ==========================================================
Register      Bits     Field           Meaning
============  =======  ==============  ==========================================================
ID            31:16    code            0x5357
ID            15:8     version         0x01
ID            7:0      tile_rows       TILE_ROWS
CTRL          0        enable          1 runs the core, 0 stops it at the end of an image
CTRL          1        stride          0 for stride 1, 1 for stride 2
GEOMETRY      3:0      width_tiles     1 to 8, W = 32 x width_tiles
GEOMETRY      15:8     height_tiles    1 to 255, H = TILE_ROWS x height_tiles
STATUS        0        busy            an image, window or beat is in the core, or BIST runs
STATUS        1        configured      the core has loaded a configuration since rst_n
STATUS        2        core_reset      rst_n is asserted, through a two-flop synchronizer
STATUS        3        core_enable     the core's copy of CTRL.enable
STATUS        4        pending         the status shown is older than a control write or a
                                       reset (section 8.4)
BIST_CTRL     0        start           writing 1 starts BIST in all eight partitions
BIST_STATUS   7:0      running         u_part{g} runs BIST, in bit g
BIST_STATUS   15:8     done            the last run of u_part{g} has ended, in bit g
BIST_STATUS   23:16    fail            that run found a fault, in bit g, valid with done
BIST_FAIL0    8k+6:8k  map             bist_fail_map of u_part{k}, k = 0 to 3
BIST_FAIL1    8k+6:8k  map             bist_fail_map of u_part{k+4}, k = 0 to 3
INPUT_COUNT   31:0     count           wrapping at 2^32
WINDOW_COUNT  31:0     count           wrapping at 2^32
============  =======  ==============  ==========================================================

A fail map bit is set for a macro in which any compare of the run failed.
Bits 0 to 3 are u_bank0 to u_bank3, bit 4 u_bitmap, bit 5 u_halo0 and bit
6 u_halo1. The maps are valid with done.


8 AHB-Lite Behaviour
====================

8.1 Transfers
-------------

A transfer is taken in its address phase when hsel, hready and htrans[1]
are high. IDLE and BUSY transfers, and cycles with hsel low, complete OKAY
with no wait state and have no effect. A read returns its data in the data
phase with no wait state. Every read of a mapped register completes OKAY,
also while rst_n is asserted, and a read of BIST_CTRL returns 0.

A write to CTRL, GEOMETRY or BIST_CTRL is a control write and takes one
wait state. hwdata is registered at the end of the first data-phase cycle,
in which hreadyout is 0 and hresp 0. The write is decided from that
register in the second cycle, which completes OKAY or starts the ERROR
response of section 8.2. An accepted write acts at the edge that ends its
OKAY cycle. hwdata needs to be valid in the first data-phase cycle only.
No output depends on an input within the same cycle.

The data phase of each kind of transfer takes the cycles below, each given
as hreadyout and hresp.

=================================  ========  ========  ========
Transfer                           Cycle 1   Cycle 2   Cycle 3
=================================  ========  ========  ========
read of a mapped register          1, 0
any transfer refused by decoding   0, 1      1, 1
control write accepted             0, 0      1, 0
control write refused              0, 0      0, 1      1, 1
=================================  ========  ========  ========

The address phase of the next transfer is held while hreadyout is 0, as
AHB-Lite requires, so a read that follows a control write at once sees
STATUS.pending already set by it.

8.2 ERROR response
------------------

An ERROR response takes two cycles. In the first, hreadyout is 0 and
hresp 1, and in the second hreadyout is 1 and hresp 1. A transfer that
ends with ERROR has no effect. ERROR is given for the transfers below. The
first four reasons are found by decoding the address phase and need no
wait state. The last two depend on hwdata or on the state, and follow the
wait state of a control write.

==================  ==================================================================
Reason              Transfer
==================  ==================================================================
unmapped            any access to offset 0x28 or above
unaligned           any access with haddr[1:0] not 0
illegal size        any access with hsize other than word
read-only register  a write to ID, STATUS, BIST_STATUS, BIST_FAIL0, BIST_FAIL1,
                    INPUT_COUNT or WINDOW_COUNT
write rule          a write to CTRL, GEOMETRY or BIST_CTRL that section 8.3 refuses
illegal value       a write to GEOMETRY with width_tiles 0 or above 8, or
                    height_tiles 0
==================  ==================================================================

8.3 Write rule
--------------

The enable-clear write is a CTRL write with enable 0 and a stride equal to
CTRL.stride. A control write is accepted only under the conditions below,
which use the STATUS and CTRL values as they read in the second data-phase
cycle of the write.

=======================  ==========================================================
Write                    Accepted when
=======================  ==========================================================
enable-clear write       core_reset is 0
other CTRL write         core_reset, pending, busy, CTRL.enable and core_enable are 0
GEOMETRY                 as for other CTRL writes, and the value is legal
BIST_CTRL                as for other CTRL writes, and configured is 1
=======================  ==========================================================

An accepted control write sends the whole configuration of the register
file (enable, stride and geometry) to the core. While the core is enabled
or busy it takes only the enable, so a disable stops the input at the end
of the current image. Stride and geometry are taken only while the core is
disabled and idle. An accepted BIST_CTRL write with start 0 changes
nothing, sends nothing and leaves STATUS.pending at 0.

8.4 Pending status
------------------

STATUS.pending reads 1 from an accepted control write until status that
the core produced after taking that write has come back. It is set in the
cycle after the write's OKAY cycle. It also reads 1 from hresetn, and while
STATUS.core_reset reads 1, until the first status produced after that
reset has come back. An enable-clear write accepted while pending already
reads 1 extends the pending time to the status that shows it. STATUS.pending
0 therefore means that the core has taken every accepted control write, and
STATUS.configured, STATUS.core_enable and BIST_STATUS show the result. At
the rated clocks pending falls within 20 hclk cycles of the OKAY cycle of
the last accepted control write or of the release of either reset.

When a BIST start is accepted, BIST_STATUS reads running 0xFF, done 0 and
fail 0, BIST_FAIL0 and BIST_FAIL1 read 0, and STATUS.busy reads 1, until
pending falls. From then on they show the engines. A read right after a
start therefore never returns the result of an earlier run.


9 Concurrent Requests
=====================

Where two requests can meet on one address or resource, the outcome is
fixed as below, or the order is free and either order is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Loader write and window engine read on one macro in one cycle
     - The loader wins and the read is made in the next cycle. A window whose
       column is not yet complete is held before issue. Its beats and latency
       do not change.
   * - Loader and window engine on one tile buffer
     - The loader writes only a buffer that the engine has released, after
       the read data of its last column has been captured. The engine reads a
       buffer only after the loader has written the bitmap word of its last
       column.
   * - Window engine on one halo address
     - The read of an image column comes before the write-back of the same
       column. The final pass reads the halo banks before the next image
       writes them.
   * - CTRL or GEOMETRY write while busy or enabled
     - ERROR, no effect.
   * - Enable-clear write while busy
     - Accepted. The core takes the rest of the current image, and in_ready
       falls after its last beat. Its windows complete, and STATUS.busy falls
       after the last beat has left.
   * - Enable-clear write loaded as a new image starts
     - Order free. If the first beat of the image is accepted before the
       disable is loaded, the whole image is taken, otherwise none of it.
   * - BIST_CTRL write during rst_n
     - ERROR once STATUS.core_reset reads 1.
   * - BIST_CTRL write accepted just before core_reset reads 1
     - Order free. The start is lost at the first load after release, and
       BIST_STATUS reads running 0 and done 0 once pending falls.
   * - BIST_CTRL write during traffic
     - ERROR, because busy or enable is 1. A start that still reaches an
       enabled or busy core is dropped, and BIST_STATUS shows the engines
       unchanged once pending falls.
   * - rst_n during a BIST run
     - The run stops with done 0. The macro contents are undefined.
   * - hresetn during a BIST run
     - The run goes on. BIST_STATUS shows the engines again from hresetn,
       and the result once the run ends.
   * - hresetn during the wait state or the OKAY cycle of a control write
     - The write has no effect.
   * - Status arrives as STATUS or a counter is read
     - Order free. The read returns the whole older or the whole newer status
       word.
   * - Write accepted as a configuration transfer starts
     - Order free. The transfer carries the old or the new value, and the
       next one carries the new value.
   * - Credit returns as a window issues
     - Both count in that cycle, as count + credit_q - beats.


10 Resets
=========

10.1 rst_n alone
----------------

rst_n may be asserted at any time, also in mid-traffic. It must stay
asserted for at least 10 clk cycles with clk running. in_ready and every
out_valid are low without a clock edge while rst_n is asserted, also with
clk stopped, and out_credit is ignored. No beat is accepted after the
assertion, and the beats and windows in the block are lost. At the first
rising edge of clk after the assertion the lane registers and the counters
clear, and each partition clears and sets its credits back to 24. After
release STATUS.configured reads 0 until the configuration has been loaded
again. AHB reads are served, STATUS.core_reset and STATUS.pending read 1
after the synchronizer, and control writes get ERROR.

After release, in_ready stays low until the core has loaded its
configuration again, which happens within 15 clk cycles when a CTRL or
GEOMETRY write or a BIST start has been accepted since hresetn. An in_valid
held high from the first cycle after release is not taken before then. The
first beat taken is position (0, 0) of a new image, so the source restarts
the image that was cut. If CTRL.enable is 1 the core runs again without a
register write. An AHB access in the first hclk cycle after release is
served normally. A read may still show core_reset 1 for up to three hclk
cycles. Control writes get ERROR while core_reset reads 1, and all but the
enable-clear write also while pending reads 1.

10.2 hresetn alone
------------------

While hresetn is asserted, no AHB transfer is taken. hreadyout is 1,
hresp is 0, and the transfers have no effect. The core keeps its
configuration and goes on with its images, and the stream ports do not
change. CTRL and GEOMETRY return to their reset values and no longer show
the core's configuration. STATUS, BIST_STATUS, BIST_FAIL0, BIST_FAIL1 and
the counters keep showing the core, because the status crossing keeps its
state through hresetn alone.

An AHB transfer in the first hclk cycle after hresetn rises is served
normally. Reads complete OKAY, and STATUS.pending reads 1 until status has
come back. Control writes get ERROR in that time, except the enable-clear
write. Software then disables the core, waits for STATUS.core_enable,
STATUS.busy and STATUS.pending to read 0, and programs it again. The
enable-clear write after hresetn has stride 0, because CTRL.stride reads
0, and it also sends the reset geometry. Once idle, the core therefore
takes stride 1 and an image of one tile by one tile row, until software
programs it again.
