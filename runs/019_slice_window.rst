..
   ============================================================================
   019_slice_window.rst : the slice's tree inside the latency window
   ============================================================================

=====================================================
Run 019: the slice's tree inside the latency window
=====================================================

The slice's routed tree reached its earliest flop at 269.2 ps at SS, 0.8 ps
under the partition window's floor of 270 ps (route-34), and its latency
check failed on that item alone. The clock ECO now sizes a tree leaf whose
registers lie outside the window, the slice was laid out again (route-38),
and sign-off of the slice and the top, flat timing and the target scripts
ran again on the result. The merge and the top's own layout do not change.

1  Cause
========

A listing of every clock pin under 276 ps on route-34, from the routed
slice's final SPEF at SS, showed that the early pins hang on two leaves of
the tree builder:

==================  ========  =====  ==================================  ==============
Leaf                Cell      Pins   Registers                           Arrival (ps)
==================  ========  =====  ==================================  ==============
clkbuf_leaf_15_clk  BUFx16f   6      u_error_port.err_valid[0] and [2],  269.2 to 269.6
                                     s3_slot of lanes 4 and 7
clkbuf_leaf_16_clk  BUFx16f   2      s3_slot of lane 2                   270.2
==================  ========  =====  ==================================  ==============

The next pins came at 274.3 ps and later. The ECO's root pad is a 25 ps
step and one pad took the tree to 293.6 to 336.3 ps, past the window's top,
so no pad was kept. The slice does not size its tree's leaves toward the
window's middle, since in an earlier run that moved the skid flops 33 ps
from the port budgets' reference register at FF and input paths missed hold.

2  Change
=========

Where a level does not size its tree's own leaves, the clock ECO now sizes
each tree leaf that has a register past either edge of the window (272 to
318 ps, the ECO's decision margins inside 270 to 320 ps), among the lane
buffer sizes, to the size that brings its registers inside with the least
change of their mean arrival. Every other leaf keeps the tree builder's
size. The merge sizes all its leaves already, so the step does nothing
there. In the slice's first ECO round:

.. code-block:: text

   eco_clock: leaf clkbuf_leaf_15_clk of 6 registers by BUFx3_ASAP7_75t_L (was BUFx16f_ASAP7_75t_L), mean 269.4 to 272.6 ps
   eco_clock: leaf clkbuf_leaf_16_clk of 2 registers by BUFx12_ASAP7_75t_L (was BUFx16f_ASAP7_75t_L), mean 269.0 to 272.0 ps
   eco_clock: leaves outside the window sized, tree 270.1 to 311.7 ps

3  Results
==========

The slice was laid out again from its netlist (route-38). Its placement
equals route-34's: the placement stage check reads the same figures.

==========================  ================  ================
Figure                      route-34          route-38
==========================  ================  ================
tree at SS                  269.2 to 314.3    271.4 to 314.1
                            ps                ps
port registers to mean      15.0 ps           12.8 ps
bank lead at SS             2.8 to 16.9 ps    2.7 to 16.7 ps
final setup, stage check    -2.9 ps           -3.0 ps
final hold, stage check     +24.9, +3.2 ps    +24.9, +3.2 ps
placed cells                62,231            62,233
sign-off setup, SS          +5.1 ps           +5.7 ps
sign-off hold, FF           +2.0 ps           +2.7 ps
power, workload, TT         38.1 mW           38.1 mW
drop, VDD and VSS           0.162%, 0.157%    0.162%, 0.156%
mutants, all and control    30/30, 20/20      30/30, 20/20
==========================  ================  ================

The route-34 figures are from route-34's latency check and stage checks,
cells-12 and signoff-slice-9; the route-38 figures from
``make pnr-oqa_slice-latency-finish``, the stage checks, cells-13 and
signoff-slice-10. The slice's latency check passes at SS and TT. Its LEF
equals release 1.1's but for the first line, as route-34's did.

The top was laid out again from the same inputs with the new slice's GDS,
and its frozen check's list of ECO changes equals the committed one. Its
sign-off on the new slice views (record-top-5) and flat timing of the three
levels (flat-13) read:

==============================  ==================  ==================
Figure                          before              after
==============================  ==================  ==================
top sign-off setup, SS          +10.5 ps            +10.5 ps
top sign-off hold, FF           +13.6 ps            +13.6 ps
top power, workload, TT         162.2 mW            162.1 mW
top drop, VDD and VSS           0.934%, 1.085%      0.934%, 1.085%
top mutants, all and control    27/30, 19/20        27/30, 19/20
flat setup, SS                  +6.7 ps             +6.7 ps
flat hold, FF                   +8.0 ps             +8.0 ps
flat cross-partition hold, FF   +17.0 ps            +17.2 ps
flat insertion, SS              493.0 to 539.7 ps   495.2 to 539.5 ps
flat skew, SS and FF            46.7, 44.9 ps       44.3, 44.8 ps
flat tap spread, SS and FF      8.0, 5.9 ps         8.0, 5.9 ps
==============================  ==================  ==================

The before column is record-top-4 and flat-12. The top's stage checks of
base-4 and eco-6 equal those of base-3 and eco-5, and its tap spread on
release 1.1's views is 6.9 ps at SS and 5.6 ps at FF, as before. The
target scripts passed on this build: both partitions' latency checks, the
floorplan checks, the committed feed points, the drop runs with 3 mW more
on every SRAM (drop3-3: the slice 0.162% and 0.156%; drop-9: the top 0.432%
and 0.281%), the idle and reuse power runs (power-3: slice 8.01 and
9.16 mW, merge 5.89 and 6.46 mW, top 40.9 and 46.1 mW), ``make check-power``
(9 of 9 items), the cell checks (cells-13) and the hand-off views (views-4,
82 of 82 items).

The landing script ran on a clean checkout of commit 2b4ab1b (run ci-16):
46 of 46 steps passed in 4,097 s. It laid out the slice again with the
same two leaves resized and the same stage checks as route-38 (-3.0 ps of
setup at SS, +3.2 ps of hold at FF), and the merge with those of route-37
(+11.7 ps and +2.7 ps).

4  Not checked
==============

* The merge was not laid out again for the sign-off runs above: the new
  step skips a level that sizes its tree's leaves, and the merge's results
  of route-37 were kept. The landing script laid it out again from its
  netlist (below), and its stage checks equal route-37's.
* The top's mutants are drawn over every level's RTL, which did not change;
  their survivors are analysed in the pending list, and the bench, which is
  locked, has no better test for them.
