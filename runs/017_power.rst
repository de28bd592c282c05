..
   ============================================================================
   017_power.rst : power recovery of release 1.2
   ============================================================================

=========================================
Run 017: power of the partitions in 1.2
=========================================

Release 1.2 cuts the block's power at the sustained workload and while its
raster engine is idle, with the function and every 1.1 target held. The
analysis below came first. It reads the sign-off power runs of release 1.1
(run release-4, TT, the bench's ``workload`` run, the whole run) with
``scripts/power_table.py`` (run table-1), and counts the work of each memory
port and register group in every run of the bench on 1.1's RTL with
``scripts/activity_counts.py`` (run counts-1, commit 76578d3).

1  Where the power goes
=======================

The tables below give release 1.1's power in mW by unit and by kind. A
register counts as gated where its clock pin lies behind a clock gate.

============  ======  ==========  ===========  ===============  ==============  =====  ======
Slice unit    Macro   Clock tree  Clock gates  Gated registers  Free registers  Logic  Total
============  ======  ==========  ===========  ===============  ==============  =====  ======
Tree          0       7.608       0            0                0               0      7.608
8 lanes       59.217  0           0.004        0.017            3.572           1.076  63.886
8 pipes       0       0           0.053        2.127            2.107           2.163  6.450
u_tracker     0       0           0            0                7.155           0.025  7.180
u_close       0       0           0.001        0.001            0.226           0.004  0.232
Other         0       0           0            0                0.099           0.002  0.101
All           59.217  7.608       0.058        2.145            13.160          3.269  85.457
============  ======  ==========  ===========  ===============  ==============  =====  ======

==============  ======  ==========  =========  =====  ======
Merge unit      Macro   Clock tree  Registers  Logic  Total
==============  ======  ==========  =========  =====  ======
Tree            0       1.992       0          0      1.992
u_accumulator   7.399   0           2.707      0.004  10.111
u_command       6.764   0           0.510      0.001  7.275
u_arbiter       0       0           0.897      0.001  0.897
u_writer        0       0           0.580      0.001  0.580
Other           0       0           0.078      0.003  0.081
All             14.163  1.992       4.772      0.008  20.937
==============  ======  ==========  =========  =====  ======

The merge's macro figure holds the 3 mW that its limits add to the address
table. The top's 366.6 mW is four slices at 85.46, the merge at 20.94 and
3.88 mW of its own cells (clock tree 1.22, registers 1.68, logic 0.98).
Leakage is 1.10 mW in the slice and 0.27 in the merge.

Each bank's 7.40 mW is almost all its Liberty's clock-pin energy, 1.345 pJ
on every edge of ``rclk`` and of ``wclk``, which the macro draws whether or
not the port reads or writes. A flop draws about 1.6 uW in the slice and
1.25 uW in the merge on its clock pin, whether or not it loads a new value.

2  Work done
============

The table below counts, over each whole run of the bench on 1.1's RTL, the
cycles in which the eight lanes of slice 0 enable a bank read, need the
word that they read (``read_word`` in 1.2: the slot is live and no write at
that edge forwards the S3 result), and write, with close reads, slot changes
and the merge's store and address-table accesses.

==============  ======  ==========  ================  ======  ======  ============  ===========  ============  =============
Run             Cycles  Bank reads  Words used (1.2)  Writes  Closes  Slot changes  Store reads  Store writes  Table enables
==============  ======  ==========  ================  ======  ======  ============  ===========  ============  =============
workload        9,546   64,032      56                64,000  32      32            20           16            8
reuse           94,370  18,648      9,240             9,480   9,168   8,136         5,749        4,045         2,352
random, seed 1  3,452   7,735       4,423             6,167   1,568   3,905         980          784           392
==============  ======  ==========  ================  ======  ======  ============  ===========  ============  =============

In the workload, each lane writes its bank in 8,000 of 9,546 cycles and
reads it as often, but its reports follow each other on one slot, so the S3
forward replaces every read but the first of a run: 56 of the 64,032 reads
are used. The tracker's rows change only at a begin or end marker or a close
read, 12 cycles a pipe in the whole run, and the merge's macros work in 36
of 9,546 cycles. Nothing changes in the idle window, from 100 ns to the
first report (668 cycles): no report is offered and no query is open in any
partition, while the APB side reads and writes registers.

3  Causes and plan
==================

The power is spent where a memory port or a register is clocked with
nothing to do. In order of size:

1. Bank reads that the forward makes unnecessary, and bank and merge macro
   ports in every cycle without an access: 59.2 mW of the slice and
   11.2 mW of the merge. Each macro clock pin now passes a clock gate with
   the port's enable, and the lane enables a read only where the word is
   used.
2. Registers that hold: the tracker's 4,096 row bits (6.7 mW), the merge
   accumulator's per-slot state (2.7 mW) and the smaller groups of the
   skid buffers, stations and writers. Each group gets a clock gate where
   its enable covers every change.
3. The clock tree below those gates, which stops with them.
