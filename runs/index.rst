====
Runs
====

Each run that decided something has a record beside this table. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the clock
uncertainties, with ideal clocks before the tree. Hold is at the slow
corner before the tree. Overflow and DRC columns are empty until a run
reaches global and detailed routing.

=====  ========  ===========  =================  =======  ==========  ========  ========  =====  ==========
Run    Level     Commit       Stage reached      WNS ps   TNS ns      Hold ps   Overflow  DRC    Area um2
=====  ========  ===========  =================  =======  ==========  ========  ========  =====  ==========
R01    swa_part  515aa2a      synthesis          --       --          --        --        --     4,830
R02a   swa_part  fd86ce3      detailed place     -2,000   -7,586      --        --        --     6,190
R02b   swa_part  b65c6d5      detailed place     +2.1     0           -6.8      --        --     5,757
R03a   swa_top   d2ef22f      detailed place     -284     -4.1        --        --        --     --
R03b   swa_top   43dfaa2      detailed place     -1.1     -0.001      -5.0      --        --     --
R03c   swa_part  e077c4b      detailed place     +7.6     0           -6.8      --        --     --
R04    swa_part  f01ef2c      clock tree         +4.1     0           +8.2 FF   --        --     --
R05    swa_part  8ce1519      routed, sign-off   +15.0    0           -1.2 FF   0         5      6,405
R06    swa_part  fe2fad4      routed, sign-off   +21.7    0           +1.8 FF   0         0      6,322
R07    swa_top   147c8e3      global route       -230.1   -1.9        -146.5    0         --     2,343
R08    swa_part  fe2fad4      ECO, stopped       --       --          --        --        --     --
R09    swa_part  8bb3c53      ECO, sign-off      +21.8    0           +2.9 FF   0         0      6,323
R10    swa_top   19ba1e6      routed, sign-off   -3,715   -30.2       -16.3 FF  0         0      2,481
R11    swa_top   18f3759      routed, sign-off   -3,486   -28.2       -0.8 FF   0         0      2,451
R12    swa_part  93d078a      ECO, sign-off      +0.2     0           +0.5 FF   0         0      6,390
R12    swa_top   d72ac18      routed, sign-off   -1,207   -8.6        -38.1 FF  0         0      2,356
R13e   swa_top   6815a5b      ECO, sign-off      -29.0    -0.15       +7.1 FF   0         --     2,349
R14    swa_part  72f674f      ECO, sign-off      -1.2     -0.002      -1.3 FF   0         0      6,390
R14    swa_top   72f674f      ECO, sign-off      -332.2   -0.69       +8.3 FF   0         --     2,350
R14a   swa_top   62d4c9a      global route       -74.9    -1.5        +10.1 FF  0         --     2,409
R14b   swa_part  8611c83      ECO, stopped       --       --          --        --        --     --
R15    swa_part  8c783d2      ECO, sign-off      +7.9     0           +6.3 FF   0         0      6,398
R15    swa_top   8c783d2      ECO, sign-off      -126.8   -0.25       +6.5 FF   0         0      2,368
T15    swa_top   8c783d2      tree, stopped      --       --          --        --        --     --
T16    swa_top   82384e0      ECO, some checks   -43.4    -0.13       -18.2 FF  0         --     2,409
P16    swa_part  0cd7e66      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
T18    swa_top   505ba9b      ECO, sign-off      +10.3    0           +6.7 FF   0         0      2,385
T19    swa_top   f092668      trim, stopped      --       --          --        --        --     --
T20    swa_top   df866fb      trim, sign-off     +5.0     0           +6.7 FF   0         0      2,385
P16r   swa_part  0cd7e66      release sign-off   +8.2     0           +6.6 FF   0         0      6,398
R16    swa_part  7066bdd      ECO, sign-off      +6.7     0           +6.2 FF   0         0      --
T21    swa_top   7066bdd+     global route       -47.9    -1.05       +10.0 FF  0         --     --
R17    swa_part  eec20cc      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R17    swa_top   eec20cc      trim, sign-off     -9.3     -0.028      +3.2 FF   0         0      2,326
P18    swa_part  c29f8ae      ECO, sign-off      +7.8     0           +5.1 FF   0         0      6,398
P18s   swa_part  b680195      slew, sign-off     +7.8     0           +5.1 FF   0         0      6,398
T22    swa_top   aaee080      trim, STA          -22.1    --          +1.8 FF   0         --     --
T22b   swa_top   aaee080      ECO, stopped       -21.5    --          --        --        --     --
R18    swa_part  274982d      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R18    swa_top   274982d      trim, sign-off     -12.4    -0.032      +6.3 FF   0         0      2,326
T23    swa_top   6c50c27      trim, STA          -12.9    --          -4.5 FF   0         --     --
T24    swa_top   6c50c27+     trim, STA          -1.0     --          -3.2 FF   0         --     --
T25    swa_top   4beae40      trim, ECO          -0.3     --          -16.6 FF  0         --     --
R19    swa_part  4beae40      stopped            --       --          --        --        --     --
T26    swa_top   04093fe      trim, STA          -9.2     --          -11.9 FF  0         --     --
R20    swa_part  04093fe      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R20    swa_top   04093fe      trim, sign-off     -8.0     -0.013      -12.0 FF  0         0      2,392
T27    swa_top   e8a5ec3      trim, sign-off     +2.8     0           +8.0 FF   0         0      2,379
T28    swa_top   c12b796      trim, timing       +2.8     0           +8.0 FF   0         --     2,379
T29    swa_top   2d6efef      trim, timing       +2.7     0           +8.0 FF   0         --     2,380
R21    both      74128f5      stopped (machine)  --       --          --        --        --     --
R22    swa_part  29aab97      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R22    swa_top   29aab97      trim, sign-off     +2.1     0           +8.1 FF   0         0      2,382
X1     swa_part  e89b31e      ECO, sign-off      +7.8     0           +5.1 FF   0         0      6,398
X1     swa_top   e89b31e      trim, sign-off     +22.6    0           +8.1 FF   0         0      2,388
A      swa_part  e89b31e      ECO, stopped       --       --          --        --        --     --
B      swa_part  e89b31e      clock tree         --       --          --        --        --     --
R23    both      9ecbb92      top global route   --       --          --        --        --     --
R24    swa_part  9ecbb92      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R24    swa_top   9ecbb92      trim, STA          +2.5     0           +8.0 FF   0         --     --
R25    swa_part  bbf1066      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R25    swa_top   bbf1066      trim, sign-off     +2.5     0           +8.0 FF   0         0      2,394
R26    swa_part  bbf1066      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R26    swa_top   bbf1066      trim, killed       --       --          --        --        --     --
R27    swa_part  6d91b0c      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R27    swa_top   6d91b0c      trim, sign-off     +2.5     0           +8.0 FF   0         0      2,394
R28    swa_part  50e3305      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R28a   swa_top   d424657      trim, sign-off     -4.1     -0.004      +7.6 FF   0         --     2,447
R28    swa_top   4534a9c      mend, sign-off     +28.5    0           +7.6 FF   0         0      2,447
R29    swa_part  7bc7277      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R29    swa_top   7bc7277      mend, sign-off     +28.5    0           +7.6 FF   0         0      2,447
R30    swa_part  2d1f535      ECO, sign-off      +8.2     0           +6.6 FF   0         0      6,398
R30    swa_top   2d1f535      mend, sign-off     +41.7    0           +4.5 FF   0         0      2,433
=====  ========  ===========  =================  =======  ==========  ========  ========  =====  ==========

Area is the standard-cell area; the partition's seven macros add
3,210 um2. R16's slack and hold are its ECO stage's readings (its
sign-off log was lost with the machine); T21 is 7066bdd with the
floorplan change that eec20cc committed. P16r, R16, T21 and R17 are
recorded in r16_r17_clean.rst; P18, P18s, T22, T22b and R18 in
r18_clean.rst; T23 to T26, R19 and R20 in r20_clean.rst. T22's slack is
an STA session's on its trimmed database and its hold the ECO stage's
reading; T22b was stopped in its ECO stage. For T23, T24 and T26 the
slack is an STA session's on the trimmed database and the hold the ECO
stage's reading after its reroute (worst mode at FF); for T25 both are
the ECO stage's, before the trim. T24 ran a tree-stage trial on top of
6c50c27 that was not committed. T27 to T29, R21 and R22 are recorded
in r21_clean.rst; R21 was lost with its machine, and R22, the clean run
of release 1.0, passed sign-off at both levels; T27 ran the whole sign-off (without the partition's
netlist for its gate-level runs) and T28 and T29 its placement and
timing groups, on staged builds of the top on R20's partition. X1, a
clean build of release 1.0 on a second machine, A and B on this one, and
R23 and R24, the clean runs of release 1.0.1, are recorded in
r23_rebuild.rst; X1 failed the top's electrical check.
R25 and R26, two clean runs of release 1.0.1 side by side on a processor
with AVX-512, are recorded in r25_release.rst; their databases equal
R24's at every stage, and R26's top sign-off was killed when the machine
ran out of memory.
R27, the second clean run of release 1.0.1 that passes in full, alone
and in one run, is recorded in r27_release.rst with the release; its
databases and figures equal R25's.
R28, release 1.0.2, is recorded in r28_release.rst. Its build was made in
steps at five commits in one folder; R28a is its first recording run of
the top, on the trim's database of b2b08e3, before the setup mend.
R29, the clean run of release 1.0.2, one `make signoff RELEASE=1` from
an empty build folder at one commit, is recorded in r29_release.rst; its
databases and figures equal R28's.
R30, the clean run of release 1.0.3, one `make signoff RELEASE=1` from
an empty build folder at commit 2d1f535 on an Intel processor, is
recorded in r30_release.rst; the partition's databases equal R29's at
every stage, and the top's from the clock tree stage on differ, since
the top's SDC now gives the partitions' clock pins a setup uncertainty.
