=========================================
R04 Partition scan chains and clock tree
=========================================

Runs
====

``make -f flow/flow.mk LEVEL=swa_part`` stages stitch and cts (commit
f01ef2c) on the placement of run R02.

Scan chains
===========

flow/scan_stitch.py sorts the 8,755 scan flops by height, cuts them into
eight bands of equal count and walks each band in 2.5 um columns from east
to west. Chains 0 to 2 hold 1,095 flops and chains 3 to 7 hold 1,094. No
cell is added or moved. SDFHx1 has only QN, so each chain inverts once per
flop: chains 0 to 2 invert the data and chains 3 to 7 do not. The chain
trace fails on the unstitched database ("scan_in[0] reaches no scan flop")
and on a chain that ends on a forbidden flop, which are the two cases it
was tried on.

Clock tree
==========

The first tree, of RVT buffers, had a mean insertion delay of 451 ps and a
spread of 150 ps over the registers. The causes were the 87 ps of the clk
port's driving cell, 61 clock gates each with its own subtree, and three to
four delay buffers that balance the ungated branches against them. LVT
buffers with the clock estimated on M5 gave 375 ps and a spread of 68 ps.

The macro clock pins are taken off the net during the tree build. Each
then gets a BUFx4 on an ungated tree net whose arrival comes nearest 50 ps
before the register mean; a first attempt that wired the pins straight to
tree nets landed one macro behind a clock gate. After the tree, the SDC is
read again with clock_tree_built set, and setup and hold are repaired at
the slow and fast corners.

The slack before and after that repair is given below (placement
parasitics).

=================  ============  ==========  ============  ============
State              Setup WNS ps  TNS ps      Hold slow ps  Hold fast ps
=================  ============  ==========  ============  ============
RVT tree           -173.5        --          -143.6        -89.6
LVT tree           -148.2        -4,709.8    -108.9        -74.0
LVT, repaired      +4.1          0           +30.6         +8.2
=================  ============  ==========  ============  ============

Hold repair added 4,241 buffers, 5.8% of the cell area. Of the 1,286 hold
misses at the fast corner before repair, 1,110 were scan inputs, where a
chain hops between clock-gate subtrees.
