..
   ============================================================================
   003_scan_out_paths.rst : scan outputs at the slice and the top
   ============================================================================

====================================
Run 003: scan outputs and chain ends
====================================

1  Cause
========

With fresh netlists (place-4) the slice met at -0.1 ps and the merge at
+2.8 ps, but the top missed by 53.4 ps on ``scan_out[7]`` and ``[15]``. The
slices' scan outputs were driven by the last chain flop itself, so the slice
view gave a 397 ps slew and 244 ps of delay at the pin::

    u_slice1/scan_out[3] (oqa_slice)   35.4 fF  396.7 ps slew  244.4 ps
    scan_out[7] (out)                                          549.9 ps
    -53.4   slack (VIOLATED)

A port buffer on every scan output brought the top to -26.7 ps (place-5), but
the slice then missed by 81.7 ps. Its chains ran up a vertical strip from the
scan pins on the inner edge, so each ended at the outer edge, 80 um from
``scan_out``. Chains that run back down the other half of their strip ended
near their pins (place-6, slice +5.0 ps), but the merge's chain end then
missed by 73.9 ps at the top: its scan pins face west and the merge stands at
the east edge of the die, 350 um from the top's scan pins, with 496 ps for
its own 245 ps and the wire.

2  Fix
======

- Every scan output gets a BUFx4f port buffer with its supplies connected.
  The stage check found the first version's buffers without supplies (8
  unconnected supply pins) and failed it.
- A chain runs out along one half of its strip and back along the other, and
  strips are cut across the edge that holds the scan ports, so chains with
  west-facing ports run along x.
- The top registers the 20 partition scan outputs in plain flops that belong
  to no chain. Each adds one bit to its chain in the shift mode, and the path
  from the partition pin has a whole cycle.

3  Result
=========

The figures below are from the stage check after placement at SS (slack) and
both corners (hold), estimated parasitics, ideal clocks.

=========  ==========  ==========  ============
Level      place-4     place-7     Hold place-7
=========  ==========  ==========  ============
oqa_slice  -0.1 ps     +5.0 ps     -12.0 ps
oqa_merge  +2.8 ps     +35.9 ps    -9.5 ps
oqa_top    -53.4 ps    +21.6 ps    -2.7 ps
=========  ==========  ==========  ============

Hold is not repaired before the clock tree, and the negative figures stand in
the pending list. Routing and the clock tree were not run.
