..
   ============================================================================
   018_write_responses.rst : responses by ID, memory derate, stage gate
   ============================================================================

=========================================================
Run 018: write responses by ID, flat derate, stage gate
=========================================================

Three faults were mended in one layout round: error kind 4 named the wrong
write when responses of two IDs returned out of order, flat timing gave the
memories half the derate that the partitions give them, and the stage gate
passed a listed figure at any value. The merge was laid out again (route-37),
the slice and the top were rebuilt from the same inputs as before, and
sign-off, flat timing and the target scripts ran again on the result.

1  Write responses
==================

The AXI writer paired every B handshake with the oldest queued slot and
never read ``axi_bid``. CONFIG.awid may change while writes are in flight
(Interface specification, section 7.2), so writes of two IDs can be
outstanding together, and AXI4 lets their responses return in any order
between IDs. A response other than OKAY then raised kind 4 with the slot of
another write. The merge's sign-off configuration allowed the unread input
on the grounds that every write used one ID.

The writer's queue of outstanding writes now holds, oldest first, each
write's slot and the AWID with which it was loaded for its AW handshake. The
registered BID selects the oldest entry of that ID, or the oldest entry
where none has it, and the younger entries close up behind the one that
leaves. The allowance for ``axi_bid`` is gone from the merge's configuration,
whose structure check reads 6 items where it read 7 (signoff-merge-8 and -10).

The bench's new run ``axi_ids`` changes CONFIG.awid from 1 to 9 with three
writes outstanding, answers bid 9 with SLVERR ahead of the older awid-1
writes, then answers bid 1 and bid 9 with SLVERR on writes that are not the
oldest, and reads ERR_SLOT_4 after each. A second part changes the ID while a
result waits on awready with ACTIVITY at 0. The subordinate answers by ID on
request, and the reference model pairs responses by ID. The first lines of
the run on the writer of commit dc86359 and on the mended writer are:

.. code-block:: text

   dc86359   ERROR 799.113 ns cycle 1080: ERR_SLOT_4 reads 80000033, expected 80000008
             ERROR 964.113 ns cycle 1303: ERR_SLOT_4 reads 80000078, expected 80000033
             ERROR 1129.113 ns cycle 1526: ERR_SLOT_4 reads 8000006c, expected 8000001b
             ERROR 2054.113 ns cycle 2776: ERR_SLOT_4 reads 8000002c, expected 8000006a
             BENCH FAIL
   mended    test=axi_ids  pass  0.2 s

The run fails in the same four places at LANES = 3. The sign-off command
takes twelve bench runs at most, and the top's list already held twelve, so
its first sign-off on this build (record-top-3) ran without the ID cases and
its mutant 14, the writer's loaded flag of entry 2 inverted, survived; on the
mutant's own bench ``+test=axi_ids`` fails on ERR_SLOT_4. The ``axi`` run
therefore ends with the ID cases, which first take a snapshot of the write
counts of their slots, and every level's list keeps its twelve runs. With the
mended writer every bench run passes at LANES = 8 (12 runs), 4 and 3 (4 runs
each, ``axi_ids`` among them), and the simulator's four-state list passes
with ``axi_ids`` from both start states. On the writer of dc86359 the ``axi``
run fails with the same four ERR_SLOT_4 errors.

The merge's power proof compared the writer with release 1.1's, which paired
responses otherwise. Its writer case now compares the gated writer with its
own copy at test_mode 1, where both gates stay open, and release 1.1's merge
gets an output that carries ``axi_bid`` to the writer's black box. All 7
proofs and 6 wrong enables of the merge came out as required (run proof-4).

2  Merge layout
===============

The merge was laid out again from its new netlist, with the same flow, in
three runs. The writer's queue grows from 62 flops to 108 in the RTL.

* Route-35 sized the outline from the cell area, as before, and the larger
  netlist passed a step of that sizing: 53.136 x 105.84 um in place of
  release 1.1's 51.84 x 103.68 um. It passed its own sign-off
  (signoff-merge-9), but the top, laid out around the old outline, failed
  its placement, macros, routing, parasitics and design checks on it, and
  that run (signoff-top-8) was stopped. A partition whose pins come from
  release 1.1's LEF now takes its outline from that LEF too, and both
  partitions' LEFs equal release 1.1's but for their first line.
* Route-36 has release 1.1's outline. It passed its own sign-off
  (signoff-merge-10), but its 32 clock gates took their test enable straight
  from the test_mode port, which gave the pin 49.8 fF at SS where release
  1.1's view gave 6.8 fF. The top's driver then reached it at 333 ps of slew
  against the 199 ps limit (signoff-top-9, stopped after its electrical
  check failed).
* Route-37 puts one buffer at the merge's test_mode pin after global
  placement, and the pin reads 2.50 fF. It is the merge of this round.

==========================  =================  ==================
Figure                      route-32           route-37
==========================  =================  ==================
placed cells                20,845             20,913
core utilization            77.1%              77.9%
placement setup, SS         +37.9 ps           +18.6 ps
placement hold, SS and FF   -5.6 and -8.5 ps   -5.2 and -8.2 ps
final setup, stage check    +9.3 ps            +11.7 ps
final hold, stage check     +12.1 ps           +2.7 ps
global-route overflow       61                 146 (0 edges short)
router violations           0                  0
sign-off setup, SS          +11.7 ps           +14.7 ps
sign-off hold, FF           +11.7 ps           +2.6 ps
power, workload, TT         5.89 mW            5.90 mW
drop, VDD and VSS           0.140%, 0.163%     0.161%, 0.157%
mutants, all and control    27/30, 17/20       27/30, 17/20
==========================  =================  ==================

The sign-off figures are from signoff-merge-8 and signoff-merge-12, the
utilization is cell and macro area over the core, and the rest comes from
the stage checks and the router's log. The worst setup path at sign-off runs
from the cmd_addr[14] input to its buffer, and the worst hold path at FF from
the part_count[40] input to its buffer, against the partition's input budget;
neither passes through the writer. The surviving mutants are 1, 13, 24, 90,
96 and 107. Mutants 1, 90 and 107 sit in the writer's clock-gated output and
hold registers, whose gates open on exactly the load conditions that the
mutants change, so no port can see them. The others are the survivors of
release 1.2, with their causes in the pending list.

The slice's stage checks and sign-off give exactly the figures of route-34
(signoff-slice-9: setup +5.1 ps at SS, hold +2.0 ps at FF, 38.1 mW). The
top was laid out again from the same inputs, and its base and ECO stage give
exactly the stage-check figures of route-30 and eco-3, and the frozen check's
list of ECO changes equals the committed one.

3  Memory derate in flat timing
===============================

Flat timing read only the top's constraints, whose global 0.95 and 1.05 left
the typical-only memory views with half the 10% that the partitions give
them, so the 218 ps clock-to-data arc was timed at 228.9 ps late and
207.1 ps early there. ``constraints/oqa_flat.sdc`` now holds the memories'
derate, and flat timing reads it after the top's constraints, once it has
found both memory cells. A copy of the script that looked for a cell the
design does not use stopped with ``FLAT slow FAIL cannot compute: 1 of the
two memory cells found for their derate``. Flat timing also prints the worst
setup and hold slack of the paths that start or end at a memory. On the
layouts of this round (the slice's route-34, the merge's route-37 and the
top's eco-5), without the memory derate and with it (flat-12):

=============================  ===========  ===========
Figure                         no derate    derate
=============================  ===========  ===========
setup, whole design, SS        +6.7 ps      +6.7 ps
hold, whole design, FF         +8.0 ps      +8.0 ps
cross-partition hold, FF       +17.0 ps     +17.0 ps
memory setup, SS               +41.9 ps     +31.0 ps
memory hold, FF                +18.1 ps     +18.1 ps
=============================  ===========  ===========

The worst memory hold is a write's hold check into a memory, which the cell
derate does not move. On route-35 the worst memory setup path ran from the
merge's store read to its write, with the read arc at 239.8 ps, and the
reads' worst hold at FF went from +165.5 to +154.6 ps. The design's worst
paths touch no memory, so the whole-design figures do not move. They stay
estimates while the memory views are typical only.

4  Stage gate
=============

The gate took any value of a figure as open once the pending list had a row
with its key. It now reads the row's first field as the figure of the miss,
and fails where a listed slack reads more than 0.5 ps worse, a listed count
more, or the row gives no figure. The layout checks' self-test (15 cases, all
passed) shows it failing on the slice's routed setup taken to -40.0 ps
against its row of -2.9 ps::

   FAIL  oqa_slice_finish_setup_slack_slow_ps -40.0: worse than its pending row's -2.9
   gate oqa_slice finish: 1 misses unlisted or past their rows

The self-test's earlier gate cases took their figures from the merge's
placement log right after its damaged overlap check had overwritten it, so
the negative-slack case also failed on the overlap's counts. Their figures
are now written in the test, and that case is checked by the key it names.

The landing script ran on a clean checkout of commit 531d7d0 (run ci-15):
46 of 46 steps passed in 4,271 s, with the sign-off runs of this round
beside it for its first 24 minutes.

5  Not checked
==============

* A response whose BID matches no outstanding write is not driven by any
  run. The random runs answer in write order and keep at most two IDs
  outstanding, so only ``axi_ids`` answers out of order.
* The bench checks each write's attributes against the wider bound of the
  Interface specification, section 7.2 (the first BEGIN accepted after the
  CONFIG write), not against the CONFIG at the write's load.
* The bench waits a fixed 40 cycles before it reads ERR_SLOT_4, since no
  latency is given for the error path.
* The top keeps release 1.1's layout, laid out again from the same inputs,
  and only its sign-off, flat timing and drop analysis read the new merge.
* The top's sign-off draws mutants over every level's RTL. Its survivors 21
  and 101, in unchanged reuse-wait logic of the slice, were not analysed,
  and no better test was written for them.
