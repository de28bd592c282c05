..
   ============================================================================
   007_top_routing.rst : the H-tree, the top's routing and flat timing
   ============================================================================

======================================================
Run 007: the H-tree, the top's routing and flat timing
======================================================

1  H-tree
=========

The top's clock is built by script: a root at the clk pin, a centre buffer
between the slice columns, two branches, and exactly four buffers from the
pin to every tap. With placement views of the partitions the tap spread was
1,186 ps at SS, because those views load each partition's clock pin with
every flop (2.4 pF on the slice); the tree cannot be balanced against them.
With clock-tree views it was 5.7 ps at SS and 5.4 ps at FF after the tree, and
5.0 and 4.2 ps after routing. The stage check later found the tree's buffers
without supply connections (30 pins), which the tree hook now connects.

2  Flat timing (flat-1)
=======================

Flat timing read the three levels' final netlists and SPEFs of the 13:02
layouts, one corner a session, the top's SDC after the tree.

===========================================  ==============  ==============
Figure                                       SS              FF
===========================================  ==============  ==============
Setup WNS / TNS                              -9.1 / -62.3    +170.5 / 0
Hold WNS / TNS                               +19.7 / 0       -3.2 / -13.1
Insertion, max and min                       547.9 / 499.0   340.8 / 299.2
Skew across both levels                      49.0            41.6
Tap spread                                   7.6             6.1
Hold across partitions, flop to flop         +106.9          +61.4
===========================================  ==============  ==============

The setup misses are the merge's AXI output flops to the top pins and one
pipe mask input; the hold misses are six pipe inputs into the slices' skid
flops. All are port paths against the top's budgets. The slice of that run
predates the skipped-reuse bits, so these figures are estimates for the
present design.

3  Routing (route-2)
====================

With the routed partitions of run 005, the top placed at -51.4 ps on one port
path and routed with 10 router violations (3 shorts, 4 end-of-line keep-outs,
1 end-of-line spacing, 1 spacing, 1 minimum area). Extraction refuses the six
nets that touch another net's metal, so the final stage stops before its
SPEF and GDS. An ECO stage at the top, as the partitions have, is the next
step. Every figure stands in the pending list.
