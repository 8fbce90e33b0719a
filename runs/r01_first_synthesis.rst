===========================================
R01 First synthesis and choice of TILE_ROWS
===========================================

Run
===

``make swa_part-synth`` (flow/synth.tcl, Yosys 0.69 with read_slang, ASAP7
SS Liberty, RVT and LVT, hierarchy kept, no adder map, DFFHQx4 excluded) on
the partition at commit 515aa2a, repeated with TILE_ROWS set to 7 and 6 in a
build copy of the package.

Result
======

The logic cell count (cells without buffers and ties) of each setting is
given below.

=========  ===========  =========  =========
TILE_ROWS  logic cells  all cells  area um2
=========  ===========  =========  =========
8          33,257       36,577     5,174
7          32,655       35,796     5,010
6          31,239       34,176     4,830
=========  ===========  =========  =========

By unit at six rows, the compactor holds 14,438 logic cells and the window
engine 12,158; the loader, BIST engine, arbiter, credit counter and the
macro wrappers hold the remaining 4,643.

Decision
========

Six rows come nearest the 26,000-cell estimate and were set in swa_pkg
(commit bb16670). The partition is still 20% over the estimate. Neither
the compactor, whose size follows the 72-entry list and the 16-entry beat,
nor the column registers can shrink without losing function, so the figure
stands as measured.

At six rows the first version of the window engine issued 192 sparse
windows in 228 cycles, because a column load took six to seven cycles. The
column start was moved to the cycle in which the previous column advances,
and the halo bitmap words are read a group ahead (commit 515aa2a), which
gives 192 windows in 192 cycles at six rows.
