..
   ============================================================================
   010_port_buffers.rst : top port buffers, bump points and supply drop
   ============================================================================

=====================================================
Run 010: top port buffers, bump points and the drops
=====================================================

1  Bump feed points of the top
==============================

The top's drop check read 8.33% on VSS (signoff-top-1). Its feed points had
been written from an early floorplan of the top, so they stopped at
x = 344 um and y = 227 um on a die of 434.16 x 289.44 um, and the north-east
of the die was fed over M8 and M9 from bumps up to 80 um away. Written again
from the routed top, the table has 77 VDD and 70 VSS bumps (1,232 and 1,080
points) in place of 54 and 40. ``make power-sources`` writes it, and the
landing checks compare the committed table with one written from the routed
top (``make check-power-sources``), which fails on the old table.

A drop run on the placed top (top-ir-1) did not run, since extraction found
no routed net. On the routed top with the new points (top-ir-2):

============================  =========  =========
Feed points                   VDD        VSS
============================  =========  =========
early table (signoff-top-1)   2.93%      8.33%
present die (top-ir-2)        2.79%      3.47%
============================  =========  =========

2  How the drop check feeds a partition
=======================================

In top-ir-2 the top's own cells beside the slices read at most 4 mV, while
each slice reads 19 to 24 mV at its centre. The check's current file shows
why: each slice strap carries about 2.2 mA in the 1.1 um between the slice's
centre line and the nearest via, and a few microamperes elsewhere. The check
puts each partition's whole current at the middle of each of its 126 strap
rectangles. That 1.1 um of M5 (0.12 um wide, 0.463 ohm a square) carrying
2.2 mA drops about 9 mV by itself. Inside a partition the current is drawn by
its rows along the whole strap, and the partition's own check (0.3% limit)
measures that part.

``make top-drop`` runs the same analysis on the same grid, feed points and
powers, with a copy of each partition LEF whose straps are cut into 4 um
pieces, so that the current is spread along them. On route-15, with the
powers of signoff-top-3 and of the partitions' own runs (run drop-3), it
reads 0.436% on VDD and 0.420% on VSS. Fed from eight points a rail it reads
145% and fails (``make top-drop-selftest``). The sign-off check reads 3.81% on
VDD and 4.33% on VSS on the same layout (signoff-top-3). The top's drop row
in the pending list is a tool item with the project's figure beside it.

The check's result moves with where the partitions' centre lines fall
against the M8 straps. In signoff-top-2, on route-14, the slices had no
power, since their own run had judged an earlier GDS, and the merge alone
read 2.76% on VSS.

The locked power table adds 3 mW to each SRAM on top of its Liberty power,
which is 7.27 mW a bank in the sustained workload, so each SRAM counts
10.4 mW where the requirements assume 3 mW at full rate. This is listed as
pending, and every drop figure here is taken at the higher power.

3  Drop at the slice's bank clock buffers
=========================================

The slice read 0.330% on VDD at a bank clock buffer beside the top end of a
bank (signoff-slice-2). The buffer stood between a power and a ground strap
that both cross its row, but the row ends at the bank's halo, so the next
power strap lay over the bank and the buffer was fed from one side only. The
tree step now prefers a gap with a further strap of each net on both sides.
The slice relaid from the tree (route-12) reads 0.260% (1.82 mV) on VDD
(slice-ir-4), with setup +8.0 ps at SS and hold +4.4 ps at FF in the stage
check, and its window from 275.8 to 314.1 ps at SS. The banks' advance over
their lanes stays outside 0 to 20 ps (-10.3 to +37.8 ps).

4  Port buffers at the top
==========================

The top's whole run (signoff-top-1) failed its port check on 2,481 ports
that ran straight to partition pins, and missed hold at FF by 5.4 ps on
pipe inputs, because the pipe pins faced their slice pins across a 2.16 um
margin without rows. The partitions now stand 4.32 um back from the north,
south and east core edges, which leaves twelve rows beside the pins. A step
of 3.24 um left 420 partition pins off their tracks (the router stopped with
DRT-0073), while 4.32 um is a whole number of M3, M4 and M5 tracks. The flow
buffers every port, and the buffers of the pipe and AXI ports sit in those
rows next to their pins. The band is 51.84 um tall and the west column
57.46 um wide.

=========================  ==============  ==============
Top, stage check           route-13        route-14
=========================  ==============  ==============
setup at SS (final)        +25.5 ps        +33.3 ps
hold at FF (final)         -5.0 ps         +10.4 ps
setup at SS (placement)    +22.1 ps        -3.9 ps
router violations          0               0
cells, cell area           6,488, 867 um2  9,337, 1,079 um2
=========================  ==============  ==============

The placement estimate now misses by 3.9 ps on the command inputs, which
cross the band to the command station through the new input buffers; the
routed top meets setup there.

5  Via stacks of the top's grid
===============================

The top's first finished drc check (signoff-top-2, route-14) failed three
rules. M6.W.2 (2,073 markers) and V7.M7.EN.1 (302) came from the grid: under
a 1.6 um M8 strap the stacks from M5 to M8 left M6 pads 1.536 um tall, over
the deck's 0.64 um for M6 across its direction, and an array of 21 V7 rows
stood on a 20-row M7 pad. The stacks now keep to eight rows, which gives
0.600 um pads and equal arrays on every layer (route-15). M4.S.2 (6 markers)
lies inside the merge at three places where a signal wire of the merge ends
27 nm short of an M4 landing of its SRAM supply vias. The router's rules
allow that gap and the deck asks 40 nm; the merge's own check samples 36
windows and did not see them. Both are listed as pending.

=========================  ==============  ==============  ==============
Top, stage check           route-13        route-14        route-15
=========================  ==============  ==============  ==============
setup at SS (final)        +25.5 ps        +33.3 ps        +62.0 ps
hold at FF (final)         -5.0 ps         +10.4 ps        +10.4 ps
setup at SS (placement)    +22.1 ps        -3.9 ps         -1.7 ps
router violations          0               0               0
=========================  ==============  ==============  ==============

6  Flat timing and cell checks
==============================

Flat timing of the slice's route-12, the merge's route-10 and the top's
route-15 (flat-5) meets setup (+15.8 ps at SS) and hold (+9.7 ps at FF), with
no miss on the cross-partition hold paths (worst +22.7 ps at FF). Insertion
runs from 498.4 to 550.6 ps at SS, skew is 52.2 ps at SS and 35.1 ps at FF,
and the taps spread 5.4 ps at SS and 4.9 ps at FF. Hold buffers take 3.79%,
1.78% and 3.84% of cell area in the slice, merge and top, and SLVT cells
6.30%, 0.73% and 8.42%. The scan shift simulation passes every chain of the
three routed netlists. The excerpts are in ``runs/excerpts/flat_slow_5.txt``,
``flat_fast_5.txt`` and ``cells_5.txt``.

7  Whole sign-off runs
======================

The merge's first whole run on its present layout (signoff-merge-5, route-10)
and the slice's on route-12 (signoff-slice-3) both end in SIGNOFF PASS. The
slice reads +10.5 ps of setup, +4.0 ps of hold and 106.4 mW, the merge
+16.5 ps, +11.6 ps and 23.8 mW.

The top's whole run on route-15 (signoff-top-3) ends in SIGNOFF OPEN, with 27
checks passed and two open on the pending list: the drop check (3.81% on
VDD, 4.33% on VSS) and the merge's six M4.S.2 markers. It reads +61.0 ps of
setup at SS and +10.4 ps of hold at FF in both modes, and its port, crossing,
bench, mutant (30 of 30 and 20 of 20), gate-level simulation and LVS checks
pass. Its DRC check took 80 minutes on 256 windows. The excerpt is in
``runs/excerpts/signoff_top_3.txt``.

=========================  ==================  ==================
Top, sign-off              signoff-top-1       signoff-top-3
=========================  ==================  ==================
layout                     route-13            route-15
verdict                    FAIL                OPEN
hold at FF                 -5.4 ps             +10.4 ps
port buffers               2,481 missing       passed
drop, VDD and VSS          2.93%, 8.33%        3.81%, 4.33%
drc                        not finished        M4.S.2 open
=========================  ==================  ==================

Not run in this record: a second drc check of the merge and the slice over
all their windows, and any repair of the merge's three line ends.
