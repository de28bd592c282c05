..
   ============================================================================
   005_reuse_skip.rst : skipped reuse runs and the wider slice
   ============================================================================

==========================================
Run 005: skipped reuse and the wider slice
==========================================

1  Cause
========

The lane model hung on a crossed reuse: pipe 1 ends slot B, pipe 0 ends slot
A, then each begins the other's slot again before it has closed. Both begins
waited at their skid-buffer outputs for ends that sat behind the other
begin. The same sequence on the bench (directed run, case cex_cross_wait)
never wrote slots 117 and 118 on the earlier RTL.

2  Fix
======

A begin now waits only while its slot is close-pending or its own end is
still in the lane. A begin that finds its pipe's ended bit set starts a
skipped run, flagged as a double begin, whose reports pass the lane without
writing the bank, and whose end is kept in an ahead bit that the close loads
into the next use's row. Both models pass with the rule (message model
18,621,459 states in 188 s, lane model 10,176,518 states in 245 s). The bench
then found the open bit of a skipped run left set, so the pipe's next legal
begin raised a double begin; every end now closes the pipe's use.

The skip and ahead bits (two sets of 128 x 8 flops) took the slice from 33,634
to about 44,800 cells. Global routing at the previous outline (64%, 0.56)
stopped with 3,564 nets to cross the middle of the bank row over 2,989
tracks::

    [WARNING GRT-1285] 3564 nets must cross the edge of the area from
    (74.1, 0.0) to (112.3, 90.7) um ... the router counts 2989 tracks
    [ERROR GRT-0116] Global routing finished with congestion.

The cut is vertical, so its capacity follows the die's height. At 55% and
0.72 the die is 155.952 x 112.320 um, 24% taller, and global routing left no
gcell edge short of tracks.

3  Result
=========

==================================  =================  =================
Figure                              Before             After
==================================  =================  =================
Crossed reuse on the bench          pipes hang         both results, 32
Slice cells (synthesis)             33,634             about 44,800
Slice outline                       162.0 x 90.7 um    155.952 x 112.320
Global route                        GRT-0116           no edge short
==================================  =================  =================

Legal traffic is unchanged: 31.988 reports a cycle and 20 cycles of latency.
A pipe two uses ahead of its slice's close still loses its second early end
(review finding M2), which stays open.
