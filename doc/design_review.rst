==========================
SWA Design Review Findings
==========================


1 Findings
==========

Before design work the architecture was checked against the requirements
by working concrete cases through it, and a second pass added five cases.
The table keeps every fault that was shown with a failing case, with its
fix and the test or run that covers it. DR-1 to DR-12 come from the first
pass and SR-1 to SR-5 from the second. A status becomes passed only when
its cover has run on the current design.

=====  ========  =======  ============================================  ========================================  ==================================
ID     Severity  Status   Failing case                                  Fix                                       Covered by
=====  ========  =======  ============================================  ========================================  ==================================
DR-1   serious   planned  Credits were checked once per window and      The counter sits at the issue point. A    +test=credits (0 to 4 credits, the
                          spent per beat, so a dense window issued      window issues only with credits for all   array model fails on any overrun)
                          with one credit left sent four beats without  its beats and takes them at once. The     and +test=workload
                          credit, since nothing stalls after issue.     loop is 12 cycles and CREDIT_DEPTH is     (dense_tile_cycles at a turnaround
                          Reserving five credits at issue, with 16      24.                                       of 8)
                          credits and a 13-cycle loop, stretched a
                          dense tile to about 1,365 cycles.
DR-2   serious   planned  The free-running stagger counter also         The counter is cleared while scan_en is   scan shift simulation on the final
                          counted the capture pulse, so the next shift  low. Each shift starts with group 0 and   netlist, loading, capturing and
                          began with group 1, and u_part1 took the      lasts a multiple of four pulses.          unloading from every counter state
                          last bit of u_part2 after it had moved.
                          Three unloads in four came out one bit
                          short.
DR-3   serious   planned  The group gates took scan_en on their test    The test enables of the four group gates  scan shift simulation counting one
                          enable, and the ASAP7 gate passes the clock   are tied low, and only their enables      pulse a group in every four, in
                          while that pin is high, so all four groups    make the stagger.                         group order, and the shift IR run
                          pulsed together in shift.
DR-4   serious   planned  in_ready rose two edges after rst_n ended,    in_ready also needs CTRL.enable and a     +test=core_reset, with in_valid
                          while the configuration took 10 to 13 cycles  configured flag that rst_n clears and     high from the first cycle after
                          to cross, so about ten beats were stored      the first configuration load sets.        release
                          with the reset geometry.
DR-5   serious   planned  A BIST start during rst_n was lost or began   Control writes get ERROR unless the core  +test=registers, +test=bist and
                          once the loader wrote, and a start during     is out of reset, idle and disabled.       +test=bist_fault
                          traffic overwrote the banks, giving false     in_ready is low while BIST runs, and the
                          fails and wrong windows.                      engines own the macros through the
                                                                        wrappers.
DR-6   serious   planned  The hold, high four cycles in five on dense   A fourth column register takes read data  +test=stalls (input throttling,
                          windows, stopped the clock of the column      on its own read-valid enables, the hold   credit stalls and bank conflicts,
                          registers that take prefetched data. A macro  acts on the issue side only, and a        beat by beat)
                          read word lasts one cycle, so a granted read  buffer is released after its last read
                          was lost.                                     is captured.
DR-7   serious   planned  Anchors at every position centred windows on  Windows are centred on positions, with    +test=geometry (1 and 8 tiles
                          rows and columns -1 to H-2, so a 256 x 16     anchors from 1 to H and 1 to W, a zero    wide, 1 and 3 tile rows, both
                          image lost the 271 windows centred on its     column after each tile row and a final    strides, every window and the
                          last row and column and gained 271 outside    pass over the halo banks.                 count)
                          it.
DR-8   serious   planned  Case analysis on test_mode in the flow's SDC  The flow's SDC leaves test_mode and       flow timing report in CI with no
                          made each group gate's enable constant.       scan_en free, and only the sign-off SDCs  unconstrained endpoint, and sign-
                          OpenSTA passes no edge through such a gate,   set the mode.                             off timing in all three modes
                          so the registers behind it were neither
                          timed nor repaired.
DR-9   serious   planned  Boundary registers a few um apart have a few  Minimum port delays put the boundary      own hold-buffer script at each
                          ps of fast-corner hold margin, and two        buffers in the partition. The south       level and flat timing at the fast
                          buffers on each of about 2,600 paths exceed   strip is clocked early and the north      corner
                          the top's 8% cap. The macros' 50 ps input     strip late, and macro clock pins are
                          hold adds about five buffers to each of 513   tapped about 50 ps early.
                          inputs.
DR-10  moderate  planned  26,000 cells of 0.15 um2 and 3,210 um2 of     The 17% growth allowance is stated, and   floorplan check in CI and the
                          macros fill only 48% of 86 x 172 um, and a    the outline is derived again from the     routed utilization
                          53% core of 82 x 164 um cannot hold the 107   first synthesis with the macro column as
                          um west macro column in its north two         a height floor.
                          thirds.
DR-11  moderate  planned  At 50% duty, each group's falling edge came   clk is high for 0.4 ns in shift, so the   shift SDC waveform, pulse-width
                          1.25 ns before the next group's rising edge,  edges of different groups are at least    slack in shift sign-off, and the
                          and that edge switches the whole group tree.  2.1 ns apart.                             stagger table
DR-12  moderate  planned  The platform model of fakeram_256x64 ORs      Both macros use the project's own         +test=bist, +test=bist_fault and
                          each write into the old word and that of      models, which overwrite, read one cycle   the bench runs on netlists, marked
                          fakeram7_128x64 has no body, so the halo      after the edge and give X while the chip  as resting on these models
                          write-back and March C- fail in simulation.   enable is low.
SR-1   serious   planned  After an image had run with enable set, the   An enable-clear write is accepted         +test=registers (disable while
                          rule refused every control write, the         outside core reset and stops the input    enabled and busy, then program
                          disable included, because the core was        at the end of the image. Other writes     again) and +test=core_reset
                          enabled. GEOMETRY and BIST_CTRL stayed        need enable clear in CTRL and in the
                          locked.                                       core.
SR-2   serious   planned  The sign-off SDCs set test_mode and scan_en,  Mode constants are set at the scan and    sign-off timing in all three
                          so in func the group gate enables are         clock multiplexer selects, leaving gate   modes, with the clock of every
                          constant and clk stops at u_stagger, and in   enables free. Every register and macro    register and macro pin checked
                          shift every other gate is held open.          clock pin must carry its expected clock
                          Partition clock pins and gated registers      in each mode.
                          then go untimed, and no violation shows it.
SR-3   serious   planned  With 20 beats in the array, an rst_n pulse    The array empties its buffer and cancels  +test=core_reset, with an array
                          set the count back to 24, and the array then  pending credits while rst_n is asserted.  model that keeps the rule,
                          returned 20 credits for its old beats, so     swa_credit asserts that the count never   +test=credits, and the assertion
                          the block could send 44 beats into a 24-beat  exceeds CREDIT_DEPTH.                     in every run
                          buffer.
SR-4   serious   planned  A read of BIST_STATUS right after a second    An accepted start clears done and fail    +test=bist (second run, read at
                          start returned the first run's done and       and sets running in the hclk domain.      once) and +test=registers (start
                          pass, because the start had not crossed yet.  STATUS.pending refuses control writes     right after enable)
                          A start right after CTRL.enable was set       until status newer than the last one
                          could still see the core disabled.            returns.
SR-5   moderate  planned  The final pass gives one window a column at   A four-entry halo column FIFO, with       +test=sparse, timing the final
                          stride 1, and one prefetch column takes       reads issued only against reserved        pass with credit stalls
                          about three cycles to refill, so the last     entries.
                          row of a sparse image 256 wide took about
                          768 cycles instead of 256.
=====  ========  =======  ============================================  ========================================  ==================================

The bench runs are named by their plusargs. The scan shift simulation,
the hold-buffer script and the floorplan check are the project's own
scripts, and the other covers are sign-off or flow runs.


2 Raised Without a Failing Case
===============================

The top's share of static drop was also questioned. The top has one bump
per rail for every 5,000 um2, and a top share of 1.8% held only below about
1.1 W/mm2. The split was moved to 2.0% for the top and 0.4% for the
partition. It is covered by the sign-off IR runs of both levels, for the
dense workload and for shift.
