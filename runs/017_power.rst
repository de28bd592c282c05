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

4  Changes
==========

The RTL changes are those of the Specification, section 14: a clock gate on
every macro clock pin, the lane's read enable ``read_word``, and gates on the
holding register groups of both partitions. Two first choices did not stand.
Gating a lane's forward value and live bits, and the merge's update and
forward registers, put a gate's delay into the registers that feed the
banks' write pins: the lanes spread over 47 ps at the tree step and no bank
could lead its lane by 0 to 20 ps, so those registers stay on the free clock.
A gate cell driving a macro pin gave 290 ps of slew, so each port's leg is a
lead buffer, the gate and a buffer by the pin, sized together
(``flow/common/cts_post.tcl``). The macro write clock has no output arc, so
the flow now finds macro clock pins as clock pins, not register clocks, and
the latency check holds both ports of a bank. A register behind a gate is
never moved onto a lane branch, and no leg hangs on a gated net.

``make power-proof`` proves every changed unit equal to its release 1.1
version at its ports in function mode (run proof-2: the slice's 17 cases in
about 6 minutes at 4 jobs, the merge's 7 cases, and 15 wrong enables that
each give a counterexample). One of the merge's cases first required a
counterexample where the store's write pins are compared in every cycle;
once the update and forward registers went back to the free clock the pins
are equal in every cycle, so that case passed (proof-2 and CI run ci-13),
and it is now a proof that must pass (proof-3). The accumulator needs ABC's scorr ahead of pdr,
and the tracker is proved in ten parts cut at shared register outputs; both
are stated in the proof scripts. The locked bench passes at LANES 8, 4 and
3, and the mutant proof of slice mutant 97 still holds.

The new netlists moved the partitions' inner-edge pins (route-31), since the
pin placer works from the netlist, and the top keeps release 1.1's layout.
Every signal pin is now placed from release 1.1's LEF, and both new LEFs
equal the old ones line for line (route-32). The top is laid out with release
1.1's partition views (``flow/oqa_top/views_1_1``), and its base and ECO
layout equal route-30 and eco-3 file for file (base-2, eco-4). ``make
check-base-views`` laid both partitions of commit e59626f out again and found
their LEF and timing views equal to the committed ones (run base-views-1,
about 14 minutes beside other runs), and the same comparison fails on a copy
with one pin moved.

With most flops behind gates the free tree is small, and the slice's lanes
came out 11 to 19 ps wide and up to 326 ps late (route-32). Lane leaves of at
most 24 registers brought every bank to 2.8 to 16.9 ps ahead of its lane and
the tree to 269.2 to 314.3 ps (route-34); hanging the lane roots three levels
up instead made timing worse (route-33). The merge's lane leaves take at most
32 registers, and its store leads its lane by 8.0 to 15.0 ps (route-32).

5  Before and after
===================

The tables below compare release 1.1 (release-4) with release 1.2 (the runs
named), in mW at TT.

By kind, the slice's and the merge's power comes from their sign-off runs
(release-4; signoff-slice-7 and signoff-merge-8) and their idle runs
(power-1), with the report's own split: macros, clock tree with the gates,
registers and logic.

=====================  ============  ============  ========
Slice kind (mW)        1.1 workload  1.2 workload  1.2 idle
=====================  ============  ============  ========
Macros                 59.22         25.42         1.03
Clock tree and gates   7.67          3.87          3.02
Registers              15.30         5.55          3.91
Logic                  3.27          3.26          0.07
Total                  85.46         38.10         8.02
Leakage, in the above  1.10          1.10          1.11
=====================  ============  ============  ========

=============================  ============  ============  ========
Merge kind (mW)                1.1 workload  1.2 workload  1.2 idle
=============================  ============  ============  ========
Macros, with the assumed 3 mW  14.16         3.28          3.26
Clock tree and gates           1.99          1.11          1.11
Registers                      4.77          1.50          1.52
Logic                          0.01          0.01          0.01
Total                          20.94         5.89          5.89
Leakage, in the above          0.27          0.27          0.27
=============================  ============  ============  ========

The top's figure is its own cells and its five partitions, each at its own
figure of the same kind. The top's own cells draw 2.95 mW in the idle window
(power-1, the top's run less the 158.29 mW at which that run counts the
partitions' whole runs).

===========  ============  ============  ========
Top (mW)     1.1 workload  1.2 workload  1.2 idle
===========  ============  ============  ========
Four slices  341.83        152.40        32.08
Merge        20.94         5.89          5.89
Top cells    3.88          3.88          2.95
Total        366.64        162.17        40.92
===========  ============  ============  ========

In the workload each bank draws 3.18 mW of its own, almost all on its write
port, against 7.40 mW at release 1.1, and the slice's flops draw 5.55 mW
against 15.30: the tracker's 4,096 row bits, the reuse waits' 1,024 and the
skid entries are shut in nearly every cycle. The merge's macros draw 0.28
mW of their own beside the assumed 3 mW. At idle a slice draws 8.02 mW, of
which 1.03 mW is the banks' leakage, 3.02 mW the clock tree above the gates
and 3.91 mW the flops on the free clock. The run with the most slot changes,
``reuse``, draws 9.17 mW in a slice, 6.44 mW in the merge and 46.1 mW at the top: it holds long waits for the reuse of slots, and its 8,136 slot changes make the lanes read in half their report cycles (counts-1).

6  Not checked
==============

* The top was not laid out again: its layout is release 1.1's, judged with
  the new partitions' views. The top's own tap check still reads release
  1.1's views (6.9 and 5.6 ps); flat timing with the new partitions reads
  8.0 and 5.9 ps (flat-11).
* The slice's tree reaches 269.2 ps at one error-port flop, 0.8 ps under the
  partition window's floor; flat insertion and skew hold (flat-11).
* The sign-off mutants check draws its mutants at random: a gate enable
  stuck at 1 only costs power, and no bench at the ports can see it. The
  power proofs do not cover such a mutant either, since they prove the
  present enables equal in function, not minimal.
* The merge proof starts both versions from the same all-zero state, and the
  unit proofs hold test_mode at 0; only the wrappers were proved with
  test_mode free.
* Two faults of the interrupt logic that no bench run catches were found while
  writing the damage check (the synchronizer fed before the request flop, and
  the request flop without its reset): the pin moves by about one clk cycle,
  inside the bench's window. They are not in the committed damage list, which
  must pass.

7  Release run
==============

Run release-5 made release 1.2 from a clean checkout of commit 14e5f27 with
``make signoff SIGNOFF_FLAGS=--release``. It rebuilt route-34, route-32 and
the top's base and ECO layout file for file, and gave SIGNOFF PASS at all
three levels (slice 1,453 s, merge 687 s, top 3,798 s). Its target scripts
all passed but the slice's latency check, on its one flop under the window,
and ``make check-power`` passed 9 of 9 items with the figures of section 5.

CI run ci-14 on commit 1039e24 passed 45 of its 46 steps. The equivalence
self-test of the ECO top found no trace in its ``open`` case within its
search and ended undecided, which the self-test counts as a miss, while the
release run shared the machine; run again alone it found every difference,
as in ci-12 and ci-13. That case's search depends on the machine's load.
