..
   ============================================================================
   004_partition_routing.rst : partition clock trees, routing and ECO
   ============================================================================

===================================================
Run 004: partition clock trees, routing and the ECO
===================================================

1  Clock tree
=============

The first slice tree (RVT BUFx12, skew bound 40 ps) reached 279.6 to 342.8 ps
and, by hanging the banks' clock pins on a shared far leaf net, clocked bank 3
614 ps after the clock pin. Hold at FF missed by 283.5 ps into the bank's
write data and repair stopped at its buffer cap. The latency report failed it
on all three items, which is its run on a bad input::

    CLOCK_LATENCY FAIL latency 295.2 to 613.9 ps outside 270 to 320 ps

It also put bank 3 between 244.7 and 313.9 ps behind its lane's flops.

A trial of the tree alone gave 347.6 to 380.6 ps in RVT and 290.6 to 303.1 ps
in LVT with a 20 ps bound, so the tree is LVT (LVT is unrestricted). Each SRAM
now gets its own clock buffer one or two levels above its lane's leaf. The
root is padded only after routing, on extracted wires, because padding from
estimates overshot by about 30 ps.

2  Routing
==========

At 70% and 0.72 the slice's global route needed 1,152 nets across the channel
between banks 4 and 5 over 910 tracks. A lower, wider outline (64%, 0.56)
with a placement density of 0.62 routed, after a density of 0.72 had packed
the cells into the middle of the die. Detailed routing cleared 10,357 initial
violations to 0. The merge routed at once.

The route stage ends with a scripted ECO on extracted wires: setup and hold
repair with 5 ps and 6 ps margins, the changed cells' nets routed again with
the rest locked, up to three rounds, and the level's SDC read again after
extraction so that the port budgets' reference register is picked on real
wires.

3  Results
==========

The figures below were read on each level's final database with the final
SPEF, one corner a session, the level's SDC read after the SPEF.

=========  ===========  ===========  ============  ==========  ===========
Level      Setup SS     Hold SS/FF   Window (ps)   Port (ps)   Violations
=========  ===========  ===========  ============  ==========  ===========
oqa_slice  +4.5 ps      +24.5/+9.8   282.5-313.8   12.6        0
oqa_merge  +16.7 ps     +25.8/+10.8  284.1-297.7   5.6         0
=========  ===========  ===========  ============  ==========  ===========

Six slice banks and the merge store miss the 0 to 20 ps advance over their lanes
(slice lanes 0 to 3 by up to 13.8 ps early, lanes 6 and 7 by up to 7.8 ps
late). Each bank's two clock pins load 50 fF, and a resize on routed wires
cannot place the advance closer than about 10 ps. This miss stands in the pending
list.

4  Not checked
==============

The router's own extraction without its timing option never reached the
timer and read latencies 50 to 80 ps low; every figure above comes from a
written and re-read SPEF. The slice layout of this run predates the skip and
ahead bits of run 005.
