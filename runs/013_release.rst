..
   ============================================================================
   013_release.rst : release 1.0 run on a clean checkout
   ============================================================================

========================================
Run 013: release 1.0 on a clean checkout
========================================

Run release-1 built release 1.0 from a clean checkout of commit dad66c1 with
an empty build folder, by one command::

    make signoff SIGNOFF_FLAGS=--release

That synthesizes every level, lays out the partitions side by side and then
the top, runs the sign-off command with its release bars at the slice, the
merge and the top in that order, and ends with the project's target scripts.
Under ``--release`` an item of the pending list counts as a failure.

1  Reproduction
===============

The final netlist and DEF of every level built in release-1 equal, file for
file, those of the layouts that the last whole runs judged: the slice's
route-29 (signoff-slice-6), the merge's route-25 (signoff-merge-7) and the
top's route-30 (signoff-top-6). Synthesis and layout of all three levels took
12 minutes 53 seconds (11:15:51 to 11:28:44). Synthesis ran at 8 threads.
The layout ran at the thread counts that each level's flow settings pin
(NUM_CORES): 8 for the slice and 4 for the merge, which ran side by side,
and then 4 for the top.

2  Verdicts
===========

=========  ==================  ========================  ==================  ==============================
Level      Verdict             Checks                    Run time            Open
=========  ==================  ========================  ==================  ==============================
oqa_slice  SIGNOFF PASS        28 passed, 6 not          1,464 s (11:28:44   none
                               applicable                to 11:53:08)
oqa_merge  SIGNOFF PASS        28 passed, 6 not          704 s (11:53:15     none
                               applicable                to 12:04:59)
oqa_top    SIGNOFF FAIL        29 passed, 1 failed,      3,041 s (12:05:20   drop check, a tool item
                               4 not applicable          to 12:56:01)        (record 012, section 4)
=========  ==================  ========================  ==================  ==============================

The slice and the merge are signed off at release 1.0. The top is not: its
drop check fails at 2.0977% on VDD and 2.4359% on VSS against 1.7%, the item
that the pending list holds as a tool item, and which counts as a failure
under the release bars. Every other check of the top passed, its timing, DRC
on 256 of the die's 1,276 windows, LVS, crossings, bench, mutants, coverage,
levels, goals and record among them. The whole command, synthesis and
layout included, ran from 11:15:51 to 13:04:37 on 26 December 2026, and the
project's target scripts all passed after it.

The command's check lines and verdicts are kept in runs/excerpts/release_1.txt.

3  Target scripts
=================

Each target script ran on the release's own build and passed, with the
figures of the last whole runs to the 0.1 ps shown: the latency window and
bank advance of both partitions at SS (slice 276.6 to 316.5 ps), H-tree taps
6.9 ps and 5.6 ps apart, flat timing at SS and FF (setup +15.5 ps, hold
+9.8 ps, cross-partition hold +22.4 ps at FF, insertion 503.3 to 544.8 ps,
skew 41.4 ps), the cell checks of every level, the floorplan checks, the
committed bump feed points, ``make top-drop`` (0.432% on VDD and 0.320% on
VSS) with its self-test failing at eight feed points a rail as it must, and
the self-tests of the project's checks (7 passed). The command ended with
exit status 2 from make, for the top's failed verdict alone.
