==========================================
Sparse Activation Window Assembler (SWA)
==========================================

Specification


1 Design
========

The sparse activation window assembler feeds one matrix cluster of the
vision inference accelerator. It takes activations from the fetch unit on a
576-bit stream at its north edge, stores them as tiles, and rebuilds 3x3
windows at stride 1 or 2. The nonzero values of each window leave at the
south edge, with their channel and tap, on a credit stream to the abutting
multiply-array slice. The window store follows the line-buffered sliding
window of the convolution engine described in "Vega: A 10-Core SoC for IoT
End-Nodes with DNN Acceleration and Cognitive Wake-Up From MRAM-Based
State-Retentive Sleep Mode" (section "Parallel Compute Cluster"), extended
with nonzero bitmaps and double-buffered tiles.

The block is built in ASAP7 at 1.0 GHz from one hardened partition, placed
eight times, and a top level. Each partition owns one group of eight
channels. The levels below are also the names of the sign-off
configurations. Logic cells are the cells of the synthesized netlist
without buffers and ties, counted at the RTL of run R03.

============  ==========  ==================  =================  ========  =========  ==============================
Level         Module      Instances           Logic cells        Estimate  Corrected  Macros
============  ==========  ==================  =================  ========  =========  ==============================
top           swa_top     1                   7,932 of its own   16,000    16,000     none
partition     swa_part    u_part0 to u_part7  31,209 each        26,000    31,500     5 fakeram7_128x64,
                          (west to east)                                              2 fakeram_256x64
============  ==========  ==================  =================  ========  =========  ==============================

The estimate is the plan's figure, made before any synthesis. The
corrected figure is the partition's planned size at TILE_ROWS 6, taken
from the trial synthesis below with about 1% added for the RTL changes
up to freeze. The compactor alone takes about 14,400 cells at any
TILE_ROWS, because its 72-entry list, the merge of nine packed tap lists
and the 16-entry beat select do not depend on the tile height. Going
from 8 rows to 6 removes only about 2,000 cells of column registers, so
no accepted TILE_ROWS reaches the estimate. The top keeps its estimate,
which its 16,032 placed cells of run R30 meet.

The parameters are held in the package swa_pkg and are never overridden by
an instance. They are listed below.

=================  =====  ===============================================
Parameter          Value  Meaning
=================  =====  ===============================================
TILE_ROWS          6      rows per tile, the sizing parameter
TILE_COLS          32     columns per tile
MAX_WIDTH_TILES    8      widest image in tiles (256 positions)
CREDIT_DEPTH       24     credits per lane after rst_n
LANES              8      partitions, one per channel group
LANE_BITS          72     bits per lane and input beat
ENTRY_BITS         15     bits per output entry
BEAT_ENTRIES       16     entries per output beat
TAG_BITS           14     bits of the position tag
=================  =====  ===============================================

TILE_ROWS moves the size of the partition more than any other choice. Eight
rows were planned, and any value from 6 to 8 is accepted, because the
throughput per window does not depend on it. The first synthesis of the
partition (run R01, commit 515aa2a) counted the logic cells below.

=========  ===========
TILE_ROWS  Logic cells
=========  ===========
8          33,257
7          32,655
6          31,239
=========  ===========

Six rows come nearest the estimate of 26,000 cells and were chosen. The
partition is still 20% above the estimate. The compactor holds about
14,400 of its logic cells and the window engine about 12,200. Their size
follows from the 72-entry list, the 16-entry beat and the column
registers, and nothing was added or removed to approach the estimate. At
the RTL of run R03 the partition has 31,209 logic cells.

The top has 7,932 logic cells of its own against an estimate of 16,000. It
is smaller mainly because most of its registers are per-lane data
registers without a reset.


2 Data Format
=============

2.1 Input beat
--------------

One beat carries one image position for all 64 channels. Lane g
(in_data[72g+71:72g]) belongs to u_part{g} and is laid out as follows.

========  ===========================================================
Bits      Content
========  ===========================================================
7:0       nonzero bitmap, bit k set when channel k is nonzero
71:8      nonzero values, packed from the low byte in channel order
========  ===========================================================

The value of the j-th nonzero channel sits in bits 8j+15 to 8j+8. Unused
bytes are zero. Values are INT8.

2.2 Position order
------------------

The image is W = 32 x width_tiles positions wide and H = TILE_ROWS x
height_tiles high, with rows and columns counted from 0. Positions arrive
tile row by tile row. Within a tile row the tiles arrive from left to right,
within a tile column by column, and each column from top to bottom. The
stream carries no coordinates. The top counts positions and sends each beat
to the partitions with a tag (section 5.3). Images follow one another
without a gap.

2.3 Windows
-----------

A window is named by its anchor (r, c), which is its bottom-right position.
It covers rows r-2 to r and columns c-2 to c, so it is centred on
(r-1, c-1). At stride 1 the anchors are every (r, c) with 1 <= r <= H and
1 <= c <= W, one window centred on each position. At stride 2 they are the
anchors with both r and c odd. Positions outside the image read as zero.
This includes row -1, column -1, row H and column W, so no padding is
stored.

An image gives W x H windows at stride 1 and ceil(W/2) x ceil(H/2) at
stride 2.

2.4 Taps
--------

The tap of a position in a window is 3 x (row - (r-2)) + (col - (c-2)).
The grid below shows the taps, with the anchor at tap 8.

==========  ==========  ==========  ==========
Row         Column c-2  Column c-1  Column c
==========  ==========  ==========  ==========
r-2         0           1           2
r-1         3           4           5
r           6           7           8
==========  ==========  ==========  ==========

2.5 Issue order
---------------

Windows issue tile by tile, once the whole tile has been loaded. In tile
row t and tile k, the windows of anchor columns 32k to 32k+31 issue column
by column. Within a column, the anchors issue from top to bottom, with r
from t x TILE_ROWS to t x TILE_ROWS + TILE_ROWS - 1, and only those that
are anchors. Column 0 and row 0 hold no anchor.

The anchors in column W issue from a zero column after the last tile of
each tile row, from top to bottom. The anchors in row H issue from a final
pass over the halo banks after the last tile row, for c from 1 to W,
(H, W) included. At stride 2 the zero column issues nothing, because W is
even, and the final pass issues only when H is odd, which needs an odd
TILE_ROWS. With six rows the final pass therefore never issues at stride 2.

2.6 Output beats
----------------

The entries of a window are its nonzeros over the nine positions and eight
channels, in tap order and, within a tap, in channel order. A window of n
entries gives max(1, ceil(n/16)) beats, so an empty window still gives one
beat. Beat j carries entries 16j to 16j+15 and reports min(16, n-16j) in
out_count. Entry k of a beat sits in out_entry[15k+14:15k] as follows.

========  =======  ==============================================
Bits      Field    Meaning
========  =======  ==============================================
14:11     tap      0 to 8, as in section 2.4
10:8      channel  channel within the lane's group
7:0       value    the nonzero INT8 value
========  =======  ==============================================

Entries at or above out_count are zero. out_last is set on the last beat of
a window only. A window of 20 entries, for example, gives a beat of 16
entries and then a beat of 4 with out_last set. A dense window has 72
entries and gives five beats.

Each lane sends its windows in issue order, and the beats of a window back
to back. The lanes run apart from one another, because their nonzero counts
differ.


3 Throughput
============

A window with 16 or fewer entries takes one cycle, and a window of b beats
takes b cycles. The next window issues in the cycle after the last beat of
the previous one. At stride 2, bank conflicts with the loader can hold a
window for up to two cycles at each anchor column step (section 4.5). At
stride 1, a tile outside tile row 0 and tile column 0 holds 32 x TILE_ROWS
anchors. At TILE_ROWS = 6 this is 192 windows, which take 192 x 5 = 960
cycles when dense and 192 cycles when every window has at most 16 entries.
Input arrives at one beat a cycle, so the sparse rate matches the input
rate exactly. These rates hold with credits returned within the turnaround
of section 4.7. The final pass also issues one sparse window a cycle
(section 4.5).

The throughput per window does not depend on TILE_ROWS. The block's
targets of 1,280 cycles for a dense tile and 256 for a sparse one apply to
tiles of eight rows. For six-row tiles they are upper bounds, which the
testbench figures of section 13 meet.


4 Partition
===========

4.1 Units
---------

Each unit of the partition is one module in one file. The units and their
instances are listed below.

==================  ================  ==========================================
Instance            Module            Function
==================  ================  ==========================================
u_loader            swa_loader        input FIFO, bitmap assembly, value writes
u_arbiter           swa_bank_arbiter  one access per macro and cycle
u_window            swa_window        column registers, halo, padding, issue
u_compactor         swa_compactor     72-to-16 compaction and beat generation
u_credit            swa_credit        credit counter at the issue point
u_mbist             swa_mbist         March C- on the seven macros
u_bank0 to u_bank3  swa_sram_128x64   value banks
u_bitmap            swa_sram_128x64   column and halo bitmaps
u_halo0, u_halo1    swa_sram_256x64   halo rows
==================  ================  ==========================================

Each SRAM wrapper holds its macro as u_macro, so the full names are, for
example, u_bank0/u_macro. Clock gates and synchronizers are used through
swa_clock_gate and swa_sync.

4.2 Memory map
--------------

A partition holds two tile buffers (buf 0 and 1). Each macro word holds the
64 value bits of one position, or a set of bitmaps. The seven macros are
mapped as follows.

==========  ===============  =======  ========================================
Instance    Macro            Address  Contents
==========  ===============  =======  ========================================
u_bank{b}   fakeram7_128x64  0-127    values of row r with r mod 4 = b, at
                                      {buf, r div 4, col[4:0]}
u_bitmap    fakeram7_128x64  0-63     column bitmap at {buf, col[4:0]}, row r
                                      in bits 8r+7 to 8r
u_bitmap    fakeram7_128x64  64-127   halo bitmaps, image column m in word
                                      64 + m div 4
u_halo0     fakeram_256x64   0-255    values of row TILE_ROWS-2 of the tile
                                      row above, at image column m
u_halo1     fakeram_256x64   0-255    values of row TILE_ROWS-1 of the tile
                                      row above, at image column m
==========  ===============  =======  ========================================

In a halo bitmap word, image column m takes bits 16(m mod 4)+15 to
16(m mod 4). The low byte is halo row 0 (row TILE_ROWS-2 of the tile row
above) and the high byte is halo row 1. The macros have no write mask, so
the window engine gathers four columns and writes the whole word.

4.3 Loader
----------

The loader takes each accepted beat from its FIFO, writes the 64 value bits
to value bank (row mod 4) and collects the bitmap byte. After the last row
of a column it writes the column bitmap word. It writes only into a tile
buffer that the window engine has released. After rst_n the loader fills
buf 0 first, and the two buffers then alternate tile by tile across images.

in_space is high while at least four FIFO entries will be free after the
current edge. After in_space falls, the top's register of it, and then
in_ready, fall at the two following edges, so up to three more beats can
still arrive.

4.4 Bank arbiter
----------------

Each macro takes one access a cycle. The arbiter decides from registered
requests and gives the loader priority, so a loader write is never delayed.
A window engine read that loses is requested again in the next cycle. At
stride 1 and one window a cycle, a column takes TILE_ROWS cycles. In those
cycles each value bank sees at most two reads and two loader writes, each
halo bank one read and one write, and u_bitmap about 2.5 accesses, so every
macro has spare cycles. At six rows u_bank0 and u_bank1 hold two rows of a
column and u_bank2 and u_bank3 one.

4.5 Window engine
-----------------

The window engine holds four column registers of TILE_ROWS + 2 rows by 72
bits. Three columns feed the windows being issued, and the fourth takes the
prefetch of the next column. Read data is captured on its own read-valid
enables, so a hold on the issue side never drops it.

Loading a column reads its TILE_ROWS value words, at most two from each
value bank, one word from each halo bank, and the column bitmap word. The
halo bitmap word is read once every four columns. After the halo read, rows TILE_ROWS-2 and TILE_ROWS-1
of the column are written to the same halo address, for the tile row below.
The registers keep the previous tile's last two columns and their halo
rows, so no word is read twice. In tile row 0 the halo rows are forced to
zero. At tile column 0 the two older columns are cleared. A tile buffer is
released to the loader once the read data of its last column has been
captured.

The zero column after the last tile of a tile row is a column of zeros
shifted into the registers without any read. The final pass reads the halo
banks column by column through a halo column FIFO of five entries. A read
is issued only against a reserved free entry, so a hold never leaves read
data without a place. The FIFO covers the registered request, the macro
read and the capture, so the final pass issues one sparse window a cycle.
The loader may fill a free tile buffer with the next image while the final
pass runs, because it never writes the halo banks.

A window is held before issue while its tile is not completely loaded,
while its columns are not yet in the registers, while the compactor is
still taking the previous window's beats, or while fewer credits are left
than its beat count. The beat count comes from the column bitmaps before
issue. The hold acts only on the issue side, which is the three issuing
columns, the issue pointer and the compactor input. It reaches each of
these registers in the cycle it is decided, through the enables of their
clock gates. A bank conflict therefore delays a window before issue and
never changes its latency.

The release point of a tile buffer is not visible at the ports. A release
at the request of the last column, a few cycles early, would change no
window. The loader fills a released buffer from column 0 in stream order,
the reads still open are of column 31, and the loader reaches column 31
only 186 beats later. An early release moves only the cycles at which
in_space and in_ready rise again, and this specification does not fix
those cycles. A mutant of the release condition (tile_done in
swa_window) therefore survives every test at the ports.

4.6 Compactor and latency
-------------------------

The compactor is a fixed pipeline with no stall after issue, so the latency
is the same for every window. The issue edge is the edge that loads the
first beat of a window into the compactor input register. A window of b
beats holds the compactor input for b cycles, and each beat carries its
index through the stages listed below.

=======================  ===============================================
Edge after issue         Stage
=======================  ===============================================
1                        tap counts and per-tap channel lists
2                        prefix offsets
3 to 5                   merge of the nine packed lists into 72 entries
6                        beat select, 16 entries
7                        partition output register at the south pins
8                        top retiming register at the out_* ports
=======================  ===============================================

The first beat of a window is therefore on the out_* ports 8 cycles after
issue, against a limit of 11. The three spare cycles are kept as the stage
budget for timing closure. The partition may use up to 9 stages and the top
one, which gives 10 at most, and any change keeps the latency equal for
every window.

4.7 Credit loop
---------------

The credit counter sits at the issue point and starts at CREDIT_DEPTH after
rst_n. out_credit is registered once at the top and once in the partition
(credit_q). A window issues only when count + credit_q is at least its beat
count, and it takes all its credits at issue, so the count is updated as
count + credit_q - beats. The count never exceeds CREDIT_DEPTH, which an
assertion in swa_credit checks.

The array returns each credit R + 1 cycles after the beat reaches its
ports, where R is its turnaround. A beat that enters the compactor at edge
t goes through the loop below.

==========  ===============================================
Edge        Event
==========  ===============================================
t           beat enters the compactor input
t+8         beat on the out_* ports
t+9+R       array drives out_credit high
t+10+R      top credit register samples it
t+11+R      partition credit_q is set
t+12+R      the credit counts for an issue decision
==========  ===============================================

The loop is therefore 12 cycles at R = 0. With the compactor busy every
cycle, the beats of the last 11 + R cycles still hold their credits at any
issue edge, and the issuing window needs b more. Full rate thus needs

    CREDIT_DEPTH >= 11 + R + b.

For dense windows (b = 5) at R = 0 this is 16, the loop plus four.
CREDIT_DEPTH = 24 keeps dense windows at full rate for R up to 8, and
single-beat windows for R up to 12. The array must hold CREDIT_DEPTH beats
per lane, because the block can send that many before any credit returns.


5 Top Level
===========

5.1 Units
---------

The top contains the units below, besides the eight partitions.

==============  ===============  ================================================
Instance        Module           Function
==============  ===============  ================================================
u_regs          swa_regs         AHB-Lite registers, hclk domain
u_config_sync   swa_config_sync  configuration crossing from hclk to clk
u_status_sync   swa_status_sync  status crossing from clk to hclk
u_fanout        swa_fanout       north input registers per lane, in_ready
u_sequencer     swa_sequencer    position and tag of each accepted beat
u_retime        swa_retime       south output and credit registers per lane
u_stagger       swa_stagger      shift clock groups
u_bist_ctrl     swa_bist_ctrl    start and status of the eight BIST engines
u_hclk_mux      swa_clock_mux    hclk or group 0 clock for the register file
u_core_reset    swa_reset_sync   rst_n synchronizer
==============  ===============  ================================================

5.2 Input fan-out and ready
---------------------------

A beat is accepted at a rising edge of clk when in_valid and in_ready are
both high. in_data and the tag are registered above each partition
without an enable and without a reset, and the partition's in_valid is the
registered accept, so a beat accepted at edge j reaches the loader FIFO at
edge j+1. in_ready is a register, set when the core is configured, running,
not in BIST, and all eight in_space registers of the cycle before are high.
It is cleared by the output of u_core_reset without a clock edge and
released one edge ahead of the lane registers, so no beat is accepted at
an edge at which they are reset (section 6).

The core runs while its copy of CTRL.enable is 1 or an image is open, so a
disable takes effect at an image boundary. After a disable has been loaded
in the middle of an image, in_ready keeps following in_space until the last
beat of that image has been accepted, and is low from the next edge on.

in_valid enters at the middle of the north edge and must reach the accept
registers above every partition, up to about 445 um away (run R03), within
the 0.5 ns left after its input delay. The eight in_space registers are
joined in the same way into in_ready. The accept is the last signal into
in_ready, which selects between two values formed ahead of it.

5.3 Sequencer and tag
---------------------

The sequencer counts accepted beats and sends with each beat a 14-bit tag,
which is registered above each partition together with the data. The tag
fields are given below.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
2:0        row         row within the tile, 0 to TILE_ROWS-1
7:3        col         column within the tile, 0 to 31
10:8       tile        tile column, 0 to 7
11         first_row   the beat is in tile row 0
12         last_row    the beat is in tile row height_tiles-1
13         last_tile   the beat is in tile width_tiles-1
=========  ==========  =====================================================

The image column {tile, col} is also the halo address. After the last beat
of an image the sequencer starts the next image at position (0, 0).

5.4 Output retiming
-------------------

u_retime holds one register stage for all out_* outputs of each lane,
placed in the south strip under its partition, and one register for each
out_credit input. Neither has an enable. Only out_valid and the credit
registers are reset, each lane's by its own reset register and without a
clock edge (section 6). out_last, out_count and out_entry are used only with
out_valid, so they have no reset. They can be unknown before the first
rst_n and hold the last beat for two clk cycles after an assertion.

5.5 Registers and crossings
---------------------------

The register file runs on hclk. Control writes take one wait state, in
which hwdata is registered, and are decided from that register in the next
cycle. A free-running toggle handshake in u_config_sync carries the word
{valid, epoch, enable, stride, width_tiles, height_tiles, bist_toggle} to
the clk domain. valid is set by every accepted control write that is sent,
so not by a BIST_CTRL write of 0, which is not sent. It is cleared by
hresetn. The clk side echoes the epoch and copies bist_toggle at every
transfer, with valid set or not. It loads enable and sets the configured
flag at every transfer that has valid set. It loads stride and geometry
only while it is disabled and idle, so a configuration can never change
while an image or its windows are in the core. It starts BIST when
bist_toggle differs from its copy and it is disabled and idle. A start that
finds the core enabled or busy is dropped, and its toggle is copied. The
first transfer after rst_n only copies bist_toggle and starts nothing, so a
start written before the reset does not run again. The word in flight across
rst_n can be older than a start, so the hclk side also drops a start that
it has not yet put into a word once STATUS.core_reset reads 1, and puts no
new toggle into a word while it reads 1. A start accepted before
STATUS.core_reset reads 1 is therefore lost, whatever the phase of the
handshake.

u_status_sync carries the status word back to hclk the same way. It holds
the echo of the epoch of the last transfer received, the flag that a
transfer has been received since rst_n, busy, configured, the core's
enable, the BIST running, done and fail bits and fail maps, and the two
counters. The echo and the flag are registered together one cycle after
the transfer, so no word shows the flag with the echo's reset value. The status word that first echoes a new epoch already shows
the result of that transfer, such as a BIST run in progress in
BIST_STATUS and STATUS.busy (section 5.6).

The epoch is a two-bit count of the transfers that carry a newly accepted
control write. A write is unsent until the next transfer starts, and that
transfer advances the epoch. A one-bit epoch is not enough, because an
enable write followed by an accepted enable-clear write would return it to
the value that the old status still echoes. Two bits cannot wrap within
one round trip of the status. STATUS.pending reads 1 while any of these
holds: a control write is unsent, the echo differs from the epoch, the
core has received no transfer since rst_n, or STATUS.core_reset reads 1.
hresetn marks a transfer as unsent, so pending also reads 1 after hresetn
until the core has echoed an epoch newer than the reset. STATUS.core_reset
is rst_n through a two-flop synchronizer on hclk.

The sending side of each crossing is reset only while both resets are
asserted, and so is the hclk side of u_status_sync. A reset of one domain
alone therefore never changes a held word under a transfer that the other
side may be sampling, and after hresetn alone the status registers still
show the core. The clk side of u_config_sync is reset by rst_n.

Control writes are accepted only when the state allows them, as the
interface document gives. When a BIST start is accepted, the hclk side
shows BIST_STATUS running for every partition and done and fail clear
until STATUS.pending falls, so a read after the start never returns the
previous run's result.

5.6 Busy and event counters
---------------------------

The sources of the core's busy flag lie across the whole row, so they are
joined in two registered steps. A register above each partition joins the
lane's input register, the partition's busy and the lane's output
register. A register in the middle joins the eight lanes with the
sequencer and the BIST engines. The busy flag therefore follows a beat
one or two cycles later. A beat takes a few cycles from the accept to the
lane's busy register, so the sequencer holds its own busy for 5 cycles
after each accepted beat. A BIST start sets the busy flag in the cycle
after it is loaded, together with the echo of its epoch, so the status
word that first reports the start also reads busy.

The two counters of the status word also take a registered event.
INPUT_COUNT counts an accepted beat one cycle after the accept, and
WINDOW_COUNT counts a last beat of lane 0 two cycles after it is on the
out_* ports.


6 Resets
========

The two reset domains act alone. The effect of each reset is listed below.

=========  ========================  ==============================  ================================
Reset      Clears                    While asserted                  After release
=========  ========================  ==============================  ================================
rst_n      clk-domain control state  in_ready and out_valid low,     in_ready low until the
           of top and partitions,    out_credit ignored, AHB reads   configuration has been loaded
           credits to CREDIT_DEPTH,  served, control writes get      again, images restart at
           configured flag           ERROR                           position (0, 0)
hresetn    register file, and sets   no AHB transfer accepted        core keeps its configuration
           STATUS.pending                                            and traffic, STATUS.pending 1
                                                                     until status arrives
=========  ========================  ==============================  ================================

rst_n is asserted asynchronously and released through u_core_reset. The
reset reaches the registers below without a clock edge, so while rst_n is
asserted in_ready and every out_valid are low and out_credit is ignored,
also with clk stopped.

=====================  ============================================================
Registers              Cleared by
=====================  ============================================================
u_core_reset stages    rst_n
in_ready               output of u_core_reset
core reset copies      output of u_core_reset, one copy for the top, one per
                       partition (g_part_reset) and one per lane of u_retime
                       (g_retime_reset)
u_retime lanes         the lane's copy in g_retime_reset, which clears the lane's
                       out_valid and credit registers
partition reset_n      the partition's rst_n pin, driven by its copy in g_part_reset
=====================  ============================================================

The other registers of the clk domain have a synchronous reset. The top's
lane valid registers and control state clear at the first clk edge after
the assertion, on the top's copy, and each partition's registers, its
credit count included, clear at that edge on its reset_n. A beat that is
in the block at the assertion is lost, and no beat is accepted after it.

After rst_n rises, the output of u_core_reset rises at the second clk
edge, the top's copies at the third, and the partitions' reset_n at the
fourth. in_ready is free from the third edge, one edge ahead of the lane
registers, and stays low until the configuration has been loaded again.
The top's other registers run from the fourth edge and the partitions from
the fifth.

The registers with an asynchronous reset are not scanned. In test_mode
u_core_reset passes rst_n directly, so the tester holds them through
rst_n. rst_n must stay asserted for at least 10 clk cycles with clk
running, so that every synchronous reset acts and the hclk domain, at 2.5
clk cycles a period, sees it. The array must empty its beat buffer and
cancel its pending credits while rst_n is asserted, because the credit
count returns to CREDIT_DEPTH and a credit for an older beat would let the
block overfill the array.

After rst_n the configuration comes back from the register file within 15
clk cycles, if a CTRL or GEOMETRY write or a BIST start has been accepted
since hresetn. An enabled core then takes the next image from its first
beat, so the source must restart the image that was cut.

hresetn is synchronous to hclk. The clk domain keeps its configuration and
goes on with its images. The register file returns to its reset values and
no longer matches the core, so software disables the core and programs it
again. The crossings keep their state, as section 5.5 gives. A disable that
arrives in the middle of an image takes effect at its end, and the register
file's stride and geometry are loaded only when the core is idle.


7 Clocks and Modes
==================

7.1 Clocks
----------

The block has three modes (func, shift and capture). The clocks of each
mode are listed below.

=======  ====================  =============================  =======  =============
Mode     Clock                 Source                         Period   Setup / hold
=======  ====================  =============================  =======  =============
func     clk                   port clk                       1.0 ns   30 / 10 ps
func     hclk                  port hclk, asynchronous        2.5 ns   75 / 10 ps
shift    clk                   port clk, high for 0.4 ns      2.5 ns   300 / 10 ps
shift    shift_g0 to shift_g3  group gate outputs, rising at  10 ns    300 / 10 ps
                               0, 2.5, 5.0 and 7.5 ns
capture  clk                   port clk, all groups together  10 ns    300 / 10 ps
=======  ====================  =============================  =======  =============

In test_mode the hclk domain takes the group 0 clock through u_hclk_mux.
A partition's clock pin carries its group clock, so the top times the
partition's ports against that clock.

7.2 Stagger control
-------------------

u_stagger has a two-bit counter on the ungated clk and four clock gates,
one for each group, whose test enables are tied low. Gate g is enabled when
test_mode or scan_en is low, or when the counter equals g. The counter is
cleared while scan_en is low, so every shift starts with group 0, and a
shift is a multiple of four clk pulses. The groups are given below.

=========  ===========================================
Clock      Drives
=========  ===========================================
shift_g0   top registers, u_part0, u_part1
shift_g1   u_part2, u_part3
shift_g2   u_part4, u_part5
shift_g3   u_part6, u_part7
=========  ===========================================

In shift the tester drives clk at 400 MHz with a high time of 0.4 ns, so
each group runs at 100 MHz. Group g rises at 2.5g ns and falls at
2.5g + 0.4 ns in a 10 ns frame. The closest pair of edges in different
groups is a falling edge and the next group's rising edge, 2.5 - 0.4 =
2.1 ns apart, which meets the 2 ns that the tester supply needs. A 50% duty
cycle would leave 1.25 ns. The counter and the reset synchronizers are not
scanned, because they make the shift clocks and resets, nor are the
other registers with an asynchronous reset (section 6).

7.3 Mode constants in timing
----------------------------

The flow's SDC leaves test_mode and scan_en free, because OpenSTA passes no
edge through a clock gate whose enable is held at a constant 1. The
sign-off SDCs set each mode by case analysis on the select pins of the
scan multiplexers and of u_hclk_mux, not on the clock gate enables, so
every gate still passes its clock. The shift group clocks are generated
clocks at the four gate outputs with the waveform of section 7.2. In every
mode each register and macro clock pin must carry its expected clock,
which the timing reports show.

7.4 Port budgets
----------------

The external budgets are counted from the mean clock arrival at the top's
clk registers, taken at each corner as a delay of the ideal clock edge, so
that the block's derates stay on its own clock paths. They leave the time
below inside the block at the slow corner.

=================  ==========  ============  ===========================================
Ports              Edge        Outside       Inside
=================  ==========  ============  ===========================================
in_*               north       0.5 ns        0.47 ns to the accept and data registers
out_*              south       0.4 ns        0.57 ns from the retiming registers
h*                 west        1.1 ns        1.33 ns to and from hclk registers
=================  ==========  ============  ===========================================

No path crosses the block from an h* input to an h* output in one cycle.
Such a path would have only 2.5 - 1.1 - 1.1 - 0.075 = 0.225 ns, so control
writes take one wait state in which hwdata is registered, and hreadyout and
hresp come from registers through a few gates.

Each registered partition port, the configuration and test ports aside,
has its register within 20 um of the pin and a budget of 0.6 ns outside
the partition, with minimum delays as section 11 gives.

7.5 Clock distribution
----------------------

The partition's tree is built from the clk pin in the middle of its north
edge, with LVT buffers in clusters of 16 sinks within 25 um. Its macro
clock pins are tapped ahead of the registers (section 11). In run R30 the
tree stage clocked the partition's registers 343.8 to 411.8 ps after the
pin at SS (mean 363.8 ps), and sign-off put its port registers within
37.9 ps of their mean, against its window of 50 ps.

At the top, the clk port drives a BUFx16f buffer and the four group gates
of u_stagger, which are ICGx4 cells. Group 0's gate drives the top's
registers, and each partition's clock pin is driven by a buffer chain of
its own from its group's gate, along the strip and down to the pin. A
partition's registers are clocked at the pin's arrival plus the latency in
its timing model. The top's registers are delayed behind group 0's gate
until they meet the partitions' registers, and a partition that is still
early gets buffers at its pin. The leaves of the top's tree are then
balanced to within 15 ps at SS in four rounds, and the strips are offset
as section 11 gives. In test_mode the register file takes group 0's clock
through u_hclk_mux with no delay of its own.

In run R30 the tree stage clocked the top's registers 762.2 to 864.3 ps
after the clk port at SS (mean 836.9 ps, the north strip 13.7 ps before
it and the south strip 7.0 ps after it), and sign-off put the port
registers within 38.9 ps of their mean at SS, 38.0 ps at TT and 38.9 ps
at FF.


8 Test
======

8.1 Scan chains and groups
--------------------------

The block has full scan with clock gating. Each partition has 8 balanced
chains and the top has 8. Block chain i runs from the top port scan_in[i]
through chain i of u_part7, u_part6 and so on to u_part0, then through top
chain i to scan_out[i]. Partition scan_in pins sit on the east edge and
scan_out pins on the west edge, so each hop crosses one channel.

The order follows one rule. Every hop stays in its group or goes to an
earlier group, so a flop always captures before its source changes. A hop
from group g+1 to group g has 2.5 ns of hold margin in shift. A hop to a
later group would move data two places in one shift. Hops within a group,
at the partition ports and the top's retiming flops, are ordinary
same-edge paths and take the normal fast-corner hold check.

Macro chip enables are forced low while scan_en is high, in the SRAM
wrappers. Every clock gate other than the four group gates takes scan_en
on its test enable. The chain and group tables for test engineering are
written at scan insertion. The chain lengths are entered here from the
first scan insertion.

8.2 Memory BIST
---------------

swa_mbist runs March C- on the seven macros of its partition in parallel,
from one address counter over 256 words. The 128-word macros take part
while the address is below 128. The elements are listed below, with w0 and
w1 writing the background and its complement and r0 and r1 reading and
comparing them.

=======  ==========  ===============
Element  Order       Operations
=======  ==========  ===============
1        up          w0
2        up          r0, w1
3        up          r1, w0
4        down        r0, w1
5        down        r1, w0
6        up          r0
=======  ==========  ===============

The run is made twice, first with a solid background (all zeros) and then
with a checkerboard that alternates bit by bit and word by word (0xAAAA...
at even addresses and 0x5555... at odd addresses). Each background takes
10 x 256 = 2,560 cycles, so a run takes 5,120 cycles plus a few to start
and drain the last compare, 5,125 cycles in all. Read data is compared one
cycle after the read, and a mismatch sets the macro's bit in the fail map
until the next start. The run ends with bist_done set and bist_fail set
when any bit of the map is set.

The background is read only while the engine runs. It selects the data
of each write and compare and ends the run after the checkerboard. After
the last read the engine drains for three cycles with every chip enable
low and its port deselected in the wrappers, and each start loads the
solid background before the first write. A change of the background
between runs reaches no port, no pin of an enabled macro and no macro
word, so a mutant that inverts it while the engine is idle survives
every test.

While BIST runs the engine owns the macros through the wrappers and
in_ready is low. The platform's models of both macros OR their writes or
have no body, so simulations use the project's own models, which overwrite,
return read data one cycle after the edge, and give X while the chip enable
is low and in a write cycle. The design never uses the read data of a write
cycle. Results that rest on these models say so.

8.3 Mutants without an effect at the ports
------------------------------------------

The mutants below survived the testbench at the sign-off draw or at the
draw of seed 2. None changed any port of the block in a bench that
records every port in all 12 runs, with and without the mutant. The
reason for each is given below. For the two of the sign-off draw it is
also given in sections 4.5 and 8.2, and for the BIST background a proof
from reset found no difference at swa_mbist's outputs. The reasons for
the others are read from the RTL and were not proved.

=====  ====  =========================  ==================================  ==========================================
Level  Draw  Place                      Change                              Reason
=====  ====  =========================  ==================================  ==========================================
top    CI    swa_mbist, background      inverted while idle                 read only while the engine runs (8.2)
part   CI    swa_window, tile release   release at the last request         moves only in_ready cycles (4.5)
top    2     swa_window, word_fresh[1]  stuck at 1                          the halo word is captured three columns
                                                                            before it is used
top    2     swa_sequencer, busy hold   lost                                image_open and the partitions' busy cover
                                                                            every accepted beat
top    2     swa_window, row_captured   bit 3 stuck at 1                    at six rows, bank 3's one read always ends
                                                                            before the second reads of banks 0 and 1
top    2     swa_window, column_valid   term stuck at 1                     two reads of u_bitmap swap by a cycle
top    2     swa_window, last row load  inverted                            the zero-column state lasts one cycle
part   2     swa_window, in_image       stuck at 0                          only the partition's busy between tiles,
                                                                            which image_open covers
part   2     swa_mbist, op_small        inverted                            the 128-word macros run the same March C-
                                                                            in the upper half of the sweep
part   2     swa_window, word_parity    stuck at 0 on writes                a write's parity is never used, and each
                                                                            read reloads it
=====  ====  =========================  ==================================  ==========================================


9 Floorplans
============

9.1 Partition outline
---------------------

The partition is 1:2 in width to height at 53% utilization, counting
standard cells and macros over the core of the routed database. The
floorplan script derives the outline from the synthesized netlist at
TILE_ROWS = 6, whose standard cells take 4,828 um2 in run R30. The scan swap is known from the flops, so the growth
allowance covers only the clock tree, repair and hold buffers added after
it. The derivation is given below. The RTL of runs R03 and R06 gives the
same figures, and the routed partition of run R30 has this outline.

=======================================  ===================
Quantity                                 Value
=======================================  ===================
standard cells after synthesis           4,828 um2
scan swap, DFFHQN to SDFH                638 um2
standard cells after the swap            5,466 um2
growth for tree, repair and hold         17%
standard cells after routing             6,395 um2
5 x 16.72 x 21.6 um (128x64)             1,806 um2
2 x 16.72 x 42.0 um (256x64)             1,404 um2
macros                                   3,210 um2
cells and macros                         9,605 um2
core at 53% and 1:2                      95.2 x 190.4 um
core on the placement grids              96.336 x 192.240 um
die, with 2.16 um margins                100.656 x 196.560 um
utilization after routing, predicted     51.9%
standard cells after routing (run R30)   6,398 um2
utilization after routing (run R30)      52.2%
=======================================  ===================

The core height is rounded up to the 2.16 um macro grid and the width to
the 0.432 um grid of the partition, which leaves the predicted routed
utilization at 51.9%, under the 53% target. The routed partition of run
R30 has 6,398 um2 of standard cells, 3 um2 over the allowance, and a
routed utilization of 52.2%, within the 3 points that the floorplan check
allows.
Without the growth allowance the cells after the swap and the
macros fill 46.8% of the core.

The west macro column holds u_halo0 and three 128x64 macros, 42.0 + 3 x
21.6 = 106.8 um, and with one 2.16 um grid step between stacked macros it
is 113.3 um tall. It must stay in the north of the core, above the
compactor, and the script takes its height on the macro grid, 114.5 um, as
a floor on the core height. In the 192.24 um core the column reaches from
1.2 um under the north core edge down to 77.8 um above the south one, so
it takes the north 59%.

9.2 Partition placement and pins
--------------------------------

The macros stand in two columns along the west and east core edges, from
the north edge down, with their M4 pins facing the middle. The west column
(mirrored, MY) holds u_halo0, u_bank0, u_bank1 and u_bitmap, 113.3 um tall.
The east column holds u_halo1, u_bank2 and u_bank3, 89.5 um tall. This
leaves 96.336 - 2 x 16.72 = 62.9 um between them for the column registers.
The loader sits at the north end between the columns, and the compactor runs
across the south of the partition. The pins are placed by edge as below.

=====  ====  =====================================================================
Edge   Pins  Signals
=====  ====  =====================================================================
north  105   clk (middle), rst_n, in_valid, in_data, in_tag, in_space, cfg_*,
             busy, bist_*, test_mode, scan_en
south  248   out_valid, out_last, out_count, out_entry, out_credit
east   8     scan_in
west   8     scan_out
=====  ====  =====================================================================

The north and south pins are on M5 and the east and west pins on M4, each
a 0.024 x 0.240 um shape on its layer's 0.048 um track grid. The south edge
holds 248 pins spread over the 96.336 um core width, a pitch of 0.39 um, or
about eight M5 tracks for each pin. They are placed in bus and bit order,
the same order as the top's lane ports. The 105 north pins have a pitch of
about 0.92 um. scan_in[i] and scan_out[i] sit at the same height, from
14.16 to 182.35 um, so each chain hop crosses one channel straight. The
power pins are the partition's M6 straps (section 10). The abstract blocks
M1 to M6 over the whole outline, so the top routes over a partition only
on M7.

9.3 Top outline
---------------

The top places the eight partitions in one row from west to east, all R0.
The channel between two partitions is at most 12 um, and the partition
pitch is rounded down to the 0.432 um grid. The outline is derived below.

=======================================  ====================
Quantity                                 Value
=======================================  ====================
partition                                100.656 x 196.560 um
pitch, on the 0.432 um grid              112.320 um
channel                                  11.664 um
core width, 7 x 112.320 + 100.656        886.896 um
south strip                              8.64 um
partition height                         196.56 um
north strip                              10.80 um
core height, on the 2.16 um grid         216.000 um
die, with 2.16 um margins                891.216 x 220.320 um
aspect                                   4.05 : 1
=======================================  ====================

The strips are 8 and 10 um as planned, rounded up so that the partition
row and the core edge fall on the 2.16 um grid. The routed top of run R30
has this outline, with channels of 11.66 um.

The top's own standard cells take 1,286 um2 after synthesis, 1,519 um2
after the scan swap and 2,433 um2 when routed (run R30). The strips and
channels offer 886.896 x (8.64 + 10.80) + 7 x 11.664 x 196.56 = 33,290 um2, of which the top's cells fill
7.3%. The strips are therefore sized by the pins and by the lane
registers that must sit next to them, not by area.

9.4 Top placement and ports
---------------------------

The top's registers are placed in exclusive fences, so that each register
sits next to the pins it serves. The fences are listed below.

==============  =============================  ====================================================
Fence           Place                          Contents
==============  =============================  ====================================================
north lane g    3.24 um band over u_part{g}    input data, valid and tag registers of lane g, its
                                               in_space, reset, stride and BIST start registers,
                                               and its busy join
north middle    200 um centred between         sequencer, in_ready, crossings, stagger, BIST and
                u_part3 and u_part4, upper     reset control, window counter, core busy
                north strip
north west      over u_part0, upper north      register file
                strip
south lane g    5.4 um band under u_part{g}    retiming, credit and reset registers of lane g
==============  =============================  ====================================================

A band of 2.16 um between the lane fences and the upper fences is left
free for buffers. An output inverter of a fenced register, and logic that
feeds only one fence, join that fence. The fences hold through placement
and are lifted at the clock tree stage, so that the tree's and the hold
repair's buffers can be placed beside the registers. Soft blockages over
the channels keep global placement out of them. The only cells placed
there are the ties of the partitions' scan_in pins and repeaters of
north-south wires, 75 cells in run R03. The top's ports are placed as
follows.

=====  =====  ==================================================================
Edge   Ports  Signals
=====  =====  ==================================================================
north  582    in_data lane g above u_part{g}, in_valid and in_ready in the
              middle, clk, rst_n, test_mode, scan_en
south  1,984  out_* of lane g under u_part{g}, out_credit[g]
west   96     hclk, hresetn, AHB-Lite signals, scan_out
east   8      scan_in
=====  =====  ==================================================================

The partitions fill the row from edge to edge, so the west and east ports
face the north strip. The 248 south ports of each lane are spread under its
partition at a pitch of about 0.41 um, close to the 0.39 um of the
partition pins, so the retiming registers connect almost straight down.

9.5 Placement and routing results
---------------------------------

Both levels are placed and routed. The placement figures below are the
flow's timing report after detailed placement in run R30, at the slow
corner with ideal clocks, 5% derates and the clock uncertainties, with
hold at the slow corner before the clock tree.

==========  =======  ======  =======  ======  =====  =====  =============  ===========
Level       WNS ps   TNS ps  Hold ps  Cells   LVT    SLVT   Cell area um2  Utilization
==========  =======  ======  =======  ======  =====  =====  =============  ===========
swa_part    -1.3     -1.3    -1.6     34,477  14.8%  0.0%   5,619          47.7%
swa_top     +5.6     0       -11.1    9,857   14.5%  0.1%   2,232          83.8%
==========  =======  ======  =======  ======  =====  =====  =============  ===========

The top's utilization counts the partitions as macros. The clock tree
and the repairs after it close the placement's small misses.

The routed figures of run R30 are the sign-off's, with setup at SS and
hold at FF in functional mode, and are listed below.

==========  ===========  ========  ======  =============  =============  =====
Level       Setup WNS    Hold WNS  Cells   Cell area um2  Hold buffers   SLVT
==========  ===========  ========  ======  =============  =============  =====
swa_part    +8.2 ps      +6.6 ps   43,298  6,398          6.84%          0.25%
swa_top     +41.7 ps     +4.5 ps   16,032  2,433          6.76%          0.62%
==========  ===========  ========  ======  =============  =============  =====


10 Power Grid and Static IR
===========================

The partition grid has M1 and M2 rails on every row and M5 and M6 straps,
with its power pins on M6. The top adds M7 straps, which cross the
partitions and join their M6 pins, and an M8 and M9 mesh fed from bumps.
Partition signals use M1 to M6 and top signals M1 to M7, so M8 and M9
carry power alone. The straps of both levels are listed below.

=========  ======  ========  ============================  =========================
Level      Layer   Width um  Pitch of a VDD and VSS pair   Direction
=========  ======  ========  ============================  =========================
partition  M1, M2  0.018     0.54 um, on the rows          horizontal
partition  M5      0.120     2.16 um                       vertical
partition  M6      0.288     4.32 um, power pins           horizontal
top        M7      0.544     10.8 um                       vertical
top        M8      2.000     6.25 um                       horizontal
top        M9      2.000     6.25 um, power pins           vertical
=========  ======  ========  ============================  =========================

The M8 and M9 straps are the widest that the layers allow, and VDD and
VSS alternate on them every 3.125 um, 1.125 um apart, just over the 1 um
that the rules ask between long edges. The chip's bumps form one array at
50 um pitch in x and y, with VDD and VSS taking turns from site to site,
so each rail has one bump per 5,000 um2. The current of a bump spreads
through the M8 and M9 mesh, which carries no signal, so the mesh is made
as dense as the rules allow. With the rails alternating every 12.5 um an
estimate on the top's floorplan gave about 5.6% of drop on such an array.

The IR analysis takes the whole number of sites nearest to the die's size
in each direction, 18 x 4, centred on the die, 36 bumps a rail (one per
5,450 um2). Each site stands midway between a VDD and a VSS M9 strap, and
its pad, about 16 um across, feeds the two M9 straps of its own rail under
it at three points 6 um apart. flow/bumps.py derives the sites from the
top's grid.

The limit is 3% of static drop on each rail at 1.25 times the workload's
power. Static drop scales with power, so 3% / 1.25 = 2.4% is allowed at the
measured power. The drops of the two levels add, so the limit is split as
below, with the drops measured at full-rate dense tiles.

==========  =====  ===========================================  ======================  ====
Level       Drop   From                                         Measured                Run
==========  =====  ===========================================  ======================  ====
top         2.0%   bumps to the partition power pins            0.752% VDD, 1.112% VSS  R30
partition   0.4%   power pins to the cell rails and macro pins  0.232% VDD, 0.220% VSS  R30
==========  =====  ===========================================  ======================  ====

The top takes the larger share, because its mesh carries the current of
all eight partitions, 310 mW in run R30, from one bump per rail every
5,000 um2, while the partition's M6 pins lie 4.32 um apart over its whole
core. The M8 strap of each rail reaches the core edge, since a VSS strap
that stopped 8 um short of it gave 4.81% at the east end of the north
strip in run R11. In R30 the worst VSS point lies in u_part7 at the east
end and the worst VDD point in u_part4.

Macro power for IR takes 0.9 mW per 128x64 and 1.4 mW per 256x64 at one
access a cycle, and 0.05 mW idle. All 56 macros at full access give
40 x 0.9 + 16 x 1.4 = 58.4 mW. These figures are estimates, since the
macros have a typical Liberty view only. The partition's drop at dense
tiles in run R09 (36.5 mW) equals that of run R06 at 29.2 mW, so the macro
current may not be drawn from the grid in that analysis.

The analysis is made for full-rate dense tiles and, separately, for scan
shift with random data, where the macro chip enables are held low. The
partition's shift power of 16.5 mW in run R11 counted its macros at one
access a cycle and was overstated. With the macros idle in shift (0.05 mW
each), run R30 measured 9.6 mW in the partition (3.1 mW of it in the
macros) with 0.026% drop on VDD and 0.034% on VSS, and 3.52 mW in the
top's own cells with 0.098% and 0.127%.


11 Hold Plan
============

A top register and a partition register at the boundary are a few um
apart, on two unshared clock trees. At the fast corner, after the hold
time, the 10 ps uncertainty and the 5% derate on both trees, such a path
has a margin of a few ps, and its wire adds under 1 ps. Each partition has
336 registered ports that face a top register (in_data, in_tag, in_valid,
in_space, out_* and out_credit), 2,688 paths in all. Two hold buffers of
0.058 um2 on each would take 313 um2 at the top, above the 8% cap of
195 um2 on the 2,433 um2 of cells of the routed top (run R30). The top's
own ports have minimum delays of 0 against the mean clock arrival at its
clk registers (section 7.4). A north strip clocked late, or a south strip
clocked early, would need hold buffers at the top on each of the 576
in_data inputs or the 1,976 out_* outputs. Hold is therefore closed by
clock arrival and budget, as the sections below give.

11.1 Port register arrival
--------------------------

The top's north strip is clocked early and its south strip late, all
within 50 ps of the mean, the sign-off's window of 5% of the period. The
sign-off takes the mean over all 3,020 clk registers of the top. The south
strip holds 2,000 of them, which are the out_* retiming and out_credit
registers and the reset registers of the lanes and of the partitions
(section 11.2). The north strip holds the other 1,020, among them the
in_data lane registers, the in_valid and in_ready registers, the in_space
registers and the configuration registers of each partition. A delay
of D on the south leaves therefore puts the south about 0.34 D after the
mean and the north about 0.66 D before it. The south strip is delayed by
two buffers after the leaf balance, which gives D of about 45 ps at SS and
about 27 ps at FF. The plan below is built; run R30 measured the port
registers within 38.9 ps of the mean at SS and 38.9 ps at FF.

=======================================  =================  =================
Quantity                                 SS                 FF
=======================================  =================  =================
south leaf delay after the leaf balance  about 45 ps        about 27 ps
south strip against the mean             about 15 ps late   about 9 ps late
north strip against the mean             about 30 ps early  about 18 ps early
any port register against the mean       within 50 ps       within 50 ps
=======================================  =================  =================

The leaves are balanced to within 15 ps before the south delay is added.
The top's port hold is then met by arrival. An in_data bit is captured
about 18 ps before the mean at FF, which is its margin less the hold time.
An out_* bit launches about 9 ps after the mean at FF, plus its
clock-to-output. The 8 out_credit inputs are captured by late south
registers and take their hold delay at the top.

The top tree is balanced so that the partitions' registers, at the clock
pin's arrival plus the latency in the partition's timing model, sit at the
top's mean. The other top registers, such as the sequencer, the register
file on hclk, the stagger control and the crossings, are not port
registers. The exceptions are the chain ends that drive scan_out and the
registers fed by scan_en or test_mode. These are moved, or held by case
analysis, with scan_en held at every load except the enable logic of the
four group gates in func and capture.

11.2 Partition minimum delays
-----------------------------

Hold between the top and the partitions is budgeted into the partition's
SDC as minimum delays against the partition's mean register arrival. They
give the top's side no hold margin, so the boundary's hold buffers sit in
the partition, where they count against its own 8% cap, 512 um2 on the
6,398 um2 of run R30. The top's clock-to-output is left as margin. Every
port keeps the maximum delay of 600 ps, the 0.6 ns of section 7.4. The
minimum delays of the plan are listed below.

=========================================================  ======  =================================================
Ports                                                      Min     Reason
=========================================================  ======  =================================================
north inputs in_valid, in_data, in_tag, cfg_*, bist_start  -50 ps  top north registers up to 50 ps early
reset input rst_n                                          0       launched by the top's reset registers in the late
                                                                   south strip
south input out_credit                                     -10 ps  launched by the late south registers
north outputs in_space, busy, bist_*                       -10 ps  busy and BIST status end at the top's middle
                                                                   registers at the mean, with 10 ps of hold time
south outputs out_*                                        -40 ps  top south registers up to 30 ps late, plus 10 ps
                                                                   of hold time
test inputs test_mode, scan_en, scan_in                    -30 ps  chain hops between the partitions of one group
test outputs scan_out                                      -40 ps  chain hops between partitions and into the top's
                                                                   chain
=========================================================  ======  =================================================

The reset clears the partition's reset_n asynchronously (section 6). Its
removal check would need about 130 ps of delay at the fast corner against
the early north strip, so the top's reset registers for the partitions sit
in the late south strip.

These figures are the plan that the partition is built to; in run R30 the
partition's hold buffers, the boundary's among them, took 6.84% of its
cell area and flat timing passed hold at FF across the boundary in every
mode. Run R11 was built with both
strips at the mean, on the partition of run R09. Its port registers sat up
to 78 ps from the mean, its hold buffers took 13.2% of the top's cell
area, and shift and capture missed hold by up to 73 ps.

11.3 Macro clock tap
--------------------

The macro clock pins are tapped about 50 ps ahead of the registers that
drive the macros. The macros need 50 ps of input hold, which would
otherwise take about five buffers on each of the 513 macro inputs of a
partition, 150 um2. The early tap costs 50 ps of setup into the macros,
and the read data arrives 50 ps earlier. The partition's hold buffers took
6.51% of its cell area in run R09. In run R30 the partition's share was
6.84% and the top's 6.76% under the plan of section 11.1.


12 Repair Targets
=================

The flow's repairs work to targets inside the specification's limits, so
that the steps after them, and the small differences between two builds
of one commit, stay within the limits. Two clean builds of release 1.0
differed by 20 ps of setup and 90 ps of worst slew at the top, where the
ECO's slew step then sized only nets over the limit. Each target is
listed below with its reason.

=============  ===========================  ========  ========  ===========================================
Level          Step and target              Value     Limit     Reason
=============  ===========================  ========  ========  ===========================================
both           hold at FF, tree and route   10 ps     0 ps      the ECO's reroute moved hold by up to 10 ps
both           slew at SS, global route     256 ps    320 ps    extracted slew read up to 9% above the
                                                                global route's estimate
swa_part       setup at SS, tree            0 ps      0 ps      no margin; sign-off read +8.2 and +7.8 ps
                                                                in two builds of release 1.0
swa_part       port register skew, ECO      45 ps     50 ps     routing moves a leaf by a few ps
swa_part       hold at FF, ECO              8 ps      0 ps      the ECO's full reroute moved hold by up to
                                                                4 ps
swa_part       setup guard of a hold cell   25 ps     0 ps      the hold cells' wires are estimated until
                                                                the reroute
swa_part       slew at SS, ECO              288 ps    320 ps    the full reroute follows
swa_part       slew at SS, last pass        304 ps    320 ps    only the sized nets are routed again
swa_top        setup at SS, tree            25 ps     0 ps      the ECO's full reroute took 24 ps from
                                                                in_valid's path, and only the mend below
                                                                repairs setup after it
swa_top        hold at FF and SS, ECO       8 ps      0 ps      as the partition, in each mode
swa_top        setup guard of a hold cell   10 ps     0 ps      as the partition, with the tree's margin
                                                                behind it
swa_top        slew at SS, ECO              272 ps    320 ps    the last round's reroute follows, and such
                                                                a reroute moved a partition net by 45 ps
swa_top        reach of a hold cell         20 um     none      an xp67 delay cell on a longer run or a
                                                                partition pin gave 340 to 370 ps
swa_top        port register skew, trim     45 ps     50 ps     a leaf whose registers have under 15 ps of
                                                                setup is trimmed to 48 ps only
swa_top        setup at SS, mend            10 ps     0 ps      the flow's SDC runs the host registers on
                                                                hclk alone, so a port path of the register
                                                                file in shift is first timed here
=============  ===========================  ========  ========  ===========================================

The mend times each sign-off mode at SS and swaps every RVT logic cell on
the worst path of an endpoint under 10 ps to LVT, which needs no new
route. It fails unless every mode then meets setup at SS and hold at both
corners.

A hold cell never drives a partition pin or a load more than 20 um away.
Such loads are handed to a BUFx12f beside the cell, in every round of the
top's ECO. The cell keeps its delay, and the buffer adds a few ps of hold.


13 Budgets
==========

Each target is planned and measured as the table gives, in run R30,
one `make signoff RELEASE=1` of release 1.0.3 (commit 2d1f535) from an
empty build folder.

==============================  =====================================  =====================================  ======================================
Target                          Plan                                   Measured by                            Result
==============================  =====================================  =====================================  ======================================
issue to first beat <= 11       8 cycles, equal for every window       bench latency run on RTL and           8 for every measured window on
                                                                       netlists, FIGURE window_latency        the RTL and the final netlists (R30)
dense tile, at most 1,280       192 windows x 5 beats, 960 cycles      bench workload run,                    960, turnaround 8 (R30)
cycles                                                                 FIGURE dense_tile_cycles
sparse tile, at most 256        192 windows, one a cycle               bench sparse run,                      192, and the final pass of 96
cycles                                                                 FIGURE sparse_tile_cycles              windows in 96 cycles (R30)
clk 1.0 GHz at SS               setup met after routing                sign-off timing, slow corner, all      +8.2 ps partition, +41.7 ps top
                                                                       modes                                  (R30)
hold at FF, shift included      section 11, stagger offsets applied    sign-off timing, fast corner, all      +6.6 ps partition, +4.5 ps top
                                                                       modes                                  (R30)
SLVT <= 32% per level           RVT and LVT first, SLVT by repair      own script per level                   0.25% partition, 0.62% top (R30)
                                only
hold buffers < 8% of cell area  boundary hold in the partition,        own script per level                   6.84% partition, 6.76% top (R30)
                                port hold by arrival (section 11)
partition 1:2 at 53%            section 9.1                            floorplan check in CI, routed          1:1.996, 52.2% routed (R30)
                                                                       utilization
top about 4:1, channels <= 12   section 9.3                            floorplan check in CI                  4.05:1, channels of 11.66 um (R30)
routing layers                  M1-M6 and M1-M7, power on M8-M9        sign-off routing check                 passed on both levels (R30)
static IR <= 3% at 1.25x        2.0% top, 0.4% partition at power      sign-off IR, dense and shift           dense: top 1.112%, partition
                                                                       workloads                              0.232%; shift: top 0.127%,
                                                                                                              partition 0.034% (R30)
partition ports                 register within 20 um, 0.6 ns outside  partition SDC and sign-off port        passed, port registers within
                                                                       budgets                                37.9 ps of the mean (R30)
==============================  =====================================  =====================================  ======================================
