..
   ============================================================================
   release.rst : releases of the block
   ============================================================================

==========================
Botein-OQA Release Notes
==========================

1  Release 1.2
==============

1.1  Content
------------

Release 1.2 cuts the block's power at the sustained workload and while the
raster engine is idle. Nothing changes at the ports: every port, register,
result, latency, budget and pin stays as at release 1.1. The partitions'
RTL gates the clock of every macro port and of the registers that hold
(the Specification, section 14), and every changed unit is proved equal to
release 1.1's at its ports in function mode (``make power-proof``). The top's
RTL does not change, and the top keeps release 1.1's layout: it is laid out
with release 1.1's partition views, which ``flow/oqa_top/views_1_1`` holds,
so that its base and ECO stage equal route-30 and eco-3 file for file, and it
takes the new partitions' GDS into its own. Both partitions are laid out again
on the same floorplans and straps, with every signal pin placed from release
1.1's LEF, so that their LEFs equal release 1.1's. The top is judged with the
new partitions' views. The run record is 017.

The bench, its reference model and its cases are those of release 1.1,
unchanged. The damaged copies of the interrupt logic that release 1.1 tried
by hand are now a committed check that CI runs (``make irq-damage``: eleven
damages, each of which must fail the bench's ``irq`` or ``directed`` run).

1.2  How it is made
-------------------

Release 1.2 is made as release 1.1 was (section 2.2), by ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout, with the power runs that the
targets now hold: each partition's power and drop with 3 mW more on every
SRAM (``make drop3``), the idle window and the run with the most slot changes
at every level (``make power-extra``), and ``make check-power`` against the
targets. Its threads and tools are those of release 1.1.

1.3  Verdicts
-------------

Release 1.2 was made by ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 14e5f27 with an empty build folder (run release-5, from
05:28:48 on 27 December 2026). It rebuilt the layouts of the project's runs
file for file: the slice's route-34, the merge's route-32, and the top's base
and ECO stage equal to release 1.1's (route-30 and eco-3). Under the release
bars nothing may stand open. The verdict of each level, and the time of its
run, are given below.

=========  ============  ===============================  ===================
Level      Verdict       Checks                           Run time
=========  ============  ===============================  ===================
oqa_slice  SIGNOFF PASS  28 passed, 6 not applicable      1,453 s (05:40:22
                                                          to 06:04:35)
oqa_merge  SIGNOFF PASS  28 passed, 6 not applicable      687 s (06:04:42 to
                                                          06:16:09)
oqa_top    SIGNOFF PASS  31 passed, 3 not applicable      3,798 s (06:16:13
                                                          to 07:19:31)
=========  ============  ===============================  ===================

All three levels are signed off at release 1.2, the top for the first time:
its drop check, which failed as a tool item at releases 1.0 and 1.1, passes
at release 1.2's power (0.934% on VDD and 1.085% on VSS against 1.7%), and
every other check passed, frozen, equiv and rtl among them. The figures of
the release run equal those of the project's runs below. The project's target scripts ran after it: every one passed but the slice's latency check, which fails on one item alone, its earliest flop at 269.2 ps, 0.8 ps under the partition window's floor (section 1.5); the merge's latency check, the top's taps (6.9 and 5.6 ps on release 1.1's views), flat timing, the cell checks, the floorplan checks, the committed feed points, the drop3 runs, ``make top-drop`` (0.432% and 0.281%) with its self-test failing as it must, the idle and reuse power runs, ``make check-power`` (9 of 9 items) and the self-tests of the project's checks (7 passed) all passed. Make ended at 08:11:36 with exit status 2 for that latency item alone.

1.4  Targets
------------

The figures below come from the project's own runs on the layouts named
(record 017), which release-5 rebuilt file for file.
=================================  ==============================  =======================================================================================================================  ======================================================
Target                             Limit                           Measured                                                                                                                 Run
=================================  ==============================  =======================================================================================================================  ======================================================
Power, sustained workload, TT      slice 60, merge 12, top 260 mW  slice 38.1, merge 5.89, top 162.2 mW                                                                                     signoff-slice-7, signoff-merge-8, record-top-2
Power, idle, TT                    slice 20, merge 8, top 100 mW   slice 8.02, merge 5.89, top 40.9 mW                                                                                      power-1
Power, run with most slot changes  none (held to the workload's)   slice 9.17, merge 6.44, top 46.1 mW                                                                                      power-1
Setup at SS                        met                             slice +5.1, merge +11.7, top +10.5 ps                                                                                    as above
Hold at FF                         met                             slice +2.0, merge +11.7, top +13.6 ps                                                                                    as above
Setup and hold across all levels   met                             +6.7 ps at SS, +9.7 ps at FF                                                                                             flat-11
Cross-partition hold               met                             +17.1 ps at FF                                                                                                           flat-11
Insertion delay                    640 ps                          493.0 to 539.7 ps at SS                                                                                                  flat-11
Skew across both levels            120 ps                          46.7 ps at SS, 46.6 ps at FF                                                                                             flat-11
H-tree tap spread                  15 ps                           8.0 ps at SS, 5.9 ps at FF                                                                                               flat-11
Partition latency window           270 to 320 ps at SS             slice 269.2 to 314.3 ps (0.8 ps under at one flop), merge 278.2 to 305.7 ps                                              route-34, route-32
Bank ahead of its lane             0 to 20 ps at SS                slice 2.8 to 16.9, merge 8.0 to 15.0 ps                                                                                  route-34, route-32
Hold buffers                       under 7% of cell area           slice 4.42%, merge 3.18%, top 5.97%                                                                                      cells-11
SLVT share                         at most 28% of cells            slice 7.11%, merge 0.83%, top 6.40%                                                                                      cells-11
Static IR drop                     1.7% top, 0.3% each partition   top 0.934% and 1.085%; 0.432% and 0.281% with 3 mW more on every SRAM; slice 0.162% and 0.157%; merge 0.140% and 0.163%  record-top-2, drop-7, signoff-slice-7, signoff-merge-8
Mutants                            26 of 30, 14 of 20              slice 30/30 and 20/20, merge 27/30 and 17/20, top 30/30 and 20/20                                                        signoff-slice-7, signoff-merge-8, signoff-top-7
Coverage                           90%                             100% of lines and branches at every level                                                                                same
=================================  ==============================  =======================================================================================================================  ======================================================

1.5  Open items
---------------

Every open item stands in the project's pending list with its figure and
cause. The top's drop check, the tool item of releases 1.0 and 1.1, passes
at release 1.2's power, and its row is out of the list; the slice's
surviving mutant 97 of release 1.1 is no longer drawn. The items of release
1.2 are the following.

* The merge's mutants 1, 13, 24, 90 and 96 survive the locked bench, with
  both bars met. Two sit in the AXI writer's hold arm and load condition, which
  its new clock gate makes unreachable; two change one slot's state logic,
  now built per slot, at slots that the bench never drives into an early or
  failed state; and one holds a write strobe at 1, its value in every write.
* The slice's tree reaches one error-port flop at 269.2 ps, 0.8 ps under the
  partition window's floor (route-34), so the slice's latency check fails on
  that item alone; flat insertion and skew hold (flat-11).
* The project's own stage checks read -29.2 ps of setup at the slice's
  placement and -2.9 ps at its final stage, and hold misses of 3.5 to 8.5 ps
  at the partitions' placement; sign-off reads both partitions as met.
* A gate enable stuck at 1 costs only power, so neither the bench nor the
  power proofs can see it.

1.6  Known problems
-------------------

Two faults of release 1.2 are mended after it, with the figures of the
mended build in the README and in run record 018.

* The AXI4 write master pairs every write response with the oldest
  outstanding write and does not read ``axi_bid``. Where CONFIG.awid changes
  with writes in flight and the subordinate returns the responses of two IDs
  out of order, error kind 4 can record the slot of another write. Result
  words, addresses and order are not affected. Commit 6d91b4f pairs each
  response with the oldest outstanding write of its BID, and from commit
  9201408 the merge is laid out again with release 1.1's outline and pins
  and one buffer at its test_mode pin (route-37).
* Flat timing gives the memories the top's 5% derate in place of the
  partitions' 10%, so its figures on paths through a memory carry up to
  10.9 ps less pessimism at SS setup and FF hold. On the mended build, whose
  slice and top layouts are those of release 1.2, the derate moves none of
  the whole-design figures, since their worst paths touch no memory. Mended
  from commit 48ba895.

2  Release 1.1
==============

2.1  Content
------------

Release 1.1 adds one level interrupt for the error flags, ``apb_irq``, and
its enable register IRQ_ENABLE at 0x014 (the Interface specification,
section 7.4). Nothing else changes at the ports: every other port, register,
result, latency and budget stays as at release 1.0, and reads of 0x014,
which returned 0 at 1.0, now return IRQ_ENABLE. The change stays inside the
top's register file, and the partitions are not touched: their GDS, LEF,
Liberty, netlists and SPEF equal those of release 1.0 (GDS dates aside).

The change was made as an engineering change order on the routed top of
release 1.0, not by a new layout (the Specification, section 13). The top's
base is laid out from release 1.0's synthesized netlist, committed as a
generated file, and equals release 1.0's routed top file for file (run
base-1). The ECO stage applies a generated netlist patch to it, places and
legalizes the new cells alone, joins the new flops to the scan chains, adds
the pin above the APB group on the west edge, routes incrementally and
repairs only the new cells and the nets that it touched. The run record is
016.

2.2  How it is made
-------------------

======================  ======================================================
Item                    Value
======================  ======================================================
Version                 1.1
Made by                 ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                        checkout, with an empty build folder: synthesis,
                        layout of the partitions and of the top's base, the
                        top's ECO stage, the sign-off command with its release
                        bars at every level, partitions first, then the
                        project's target scripts
Threads                 synthesis 8; layout at the counts that each level's
                        flow settings pin (NUM_CORES): slice 8, merge 4 (beside
                        the slice), top 4 for its base and its ECO stage
Tools                   the versions in the tools' README (tools/README.rst),
                        and the ``signoff`` command 1.6d
Commit of the figures   e59626f (the project's main line)
Run                     release-4, on a clean checkout of that commit with an
                        empty build folder
Signed off              oqa_slice and oqa_merge are signed off (SIGNOFF PASS under
                        the release bars); oqa_top is not (section 2.3)
======================  ======================================================

2.3  Verdicts
-------------

Under ``--release`` nothing may stand open. The verdict of each level, and
the time of its run, are given below.

=========  ==================  ========================  ==================  ==============================
Level      Verdict             Checks                    Run time            Open
=========  ==================  ========================  ==================  ==============================
oqa_slice  SIGNOFF PASS        28 passed, 6 not          1,160 s (22:03:43   none
                               applicable                to 22:23:03)
oqa_merge  SIGNOFF PASS        28 passed, 6 not          655 s (22:23:10     none
                               applicable                to 22:34:05)
oqa_top    SIGNOFF FAIL        30 passed, 1 failed,      2,941 s (22:34:29   drop check, a tool item
                               3 not applicable          to 23:23:30)        (section 3.3)
=========  ==================  ========================  ==================  ==============================

The slice and the merge are signed off at release 1.1, as at 1.0. The top is
not: its drop check fails at 2.0953% on VDD and 2.433% on VSS against 1.7%,
the tool item of the pending list, which counts as a failure under the
release bars. Every other check of the top passed, among them frozen (200
cells added, 77 removed, none moved or resized against route-30), equiv and
rtl against the new synthesis and RTL, timing, DRC, LVS, crossings, bench,
mutants, coverage, levels, goals and record. The whole command ran from
21:53:43 to 23:31:49 on 26 December 2026, and the project's target scripts
all passed after it: the partitions' latency checks, the top's taps (6.9 ps
at SS, 5.6 ps at FF), flat timing (+6.7 ps setup at SS, +9.8 ps hold and
+22.5 ps cross-partition hold at FF), the cell checks, the floorplan checks,
the committed feed points, ``make top-drop`` (0.432% and 0.318%) with its
self-test failing as it must, and the self-tests of the project's checks
(7 passed). Make ended with exit status 2 for the top's failed verdict
alone.

2.4  Targets
------------

The layouts of release-4 are the same, file for file, as those that the
project's own runs judged: the slice's route-29, the merge's route-25, the
top's base equal to route-30 (base-1), and its ECO stage eco-3. The figures
of the top below come from the release run and from those runs; the
partitions' are those of release 1.0 (section 3.2), since their layouts are
unchanged.

==================================  ========================  ==========================================  ======================
Target                              Limit                     Measured                                    Run
==================================  ========================  ==========================================  ======================
Setup at SS, top                    met                       +10.5 ps                                    release-4,
                                                                                                          signoff-top-7
Hold at FF, top                     met                       +10.5 ps                                    same
Setup and hold across all levels    met                       +6.7 ps at SS, +9.8 ps at FF                flat-10
Cross-partition hold                met                       +22.5 ps at FF                              flat-10
Insertion delay                     640 ps                    503.3 to 544.8 ps at SS                     flat-10
Skew across both levels             120 ps                    41.5 ps at SS, 37.4 ps at FF                flat-10
H-tree tap spread                   15 ps                     6.9 ps at SS, 5.5 ps at FF                  flat-10
Hold buffers, top                   under 7% of cell area     5.97%                                       cells-10
SLVT share, top                     at most 28% of cells      6.40%                                       cells-10
Static IR drop, top                 1.7%                      2.10% VDD, 2.43% VSS by the sign-off        release-4, drop-6
                                                              check (tool item); 0.432% and 0.318%
                                                              with the partition straps in 4 um pieces
Mutants, top                        26 of 30, 14 of 20        30/30 and 20/20                             release-4
Coverage, top                       90%                       100% of lines and branches                  release-4
==================================  ========================  ==========================================  ======================

2.5  Open items
---------------

The open items of release 1.0 stand as section 3.3 gives them, and the top's
drop check reads on the ECO layout exactly as on route-30. Besides them:

* The sign-off mutants check drew no mutant in the interrupt's new lines.
  Six damaged copies of that logic each fail the bench's ``irq`` run (record
  016), but they are not a committed check.
* The bench places the IRQ_ENABLE meeting in its clk cycle through the same
  crossing as the W1C meeting, which no port shows.

2.6  Rebuilding release 1.1
---------------------------

Release 1.1 is rebuilt from its own commit in the same way as release 1.0
(section 3.5)::

    git clone REPOSITORY oqa-1.1
    cd oqa-1.1
    git checkout e59626fe9fe9023de1cb593d6ee53c4d94247ae4
    make signoff SIGNOFF_FLAGS=--release

At that commit the top's base is laid out from release 1.0's netlist and
the ECO stage applies the patch of release 1.1, as section 2.1 describes.
Release-4 rebuilt every layout of release 1.1 file for file in this way.
Its partitions' views are also the views with which release 1.2 lays out
the top: ``make check-base-views`` lays both partitions out again from that
commit and compares their LEF and timing views with the committed ones.

3  Release 1.0
==============

======================  ======================================================
Item                    Value
======================  ======================================================
Version                 1.0
Commit of the figures   dad66c1 (the project's main line)
Made by                 ``make signoff SIGNOFF_FLAGS=--release`` on a clean
                        checkout of that commit, with an empty build folder
                        (run release-1, run record 013): synthesis and layout of every level,
                        the sign-off command with its release bars at every
                        level, partitions first, then the project's target
                        scripts
Threads                 synthesis 8; layout at the counts that each level's
                        flow settings pin (NUM_CORES): slice 8, merge 4 (beside
                        the slice), top 4, so the layouts repeat exactly
Tools                   the versions in the tools' README (tools/README.rst),
                        and the ``signoff`` command 1.6d
Signed off              oqa_slice and oqa_merge are signed off (SIGNOFF PASS under
                        the release bars); oqa_top is not (section 3.1)
======================  ======================================================

3.1  Verdicts
-------------

Under ``--release`` nothing may stand open: an item of the pending list
counts as a failure. The verdict of each level, and the time of its run, are
given below.

=========  ==================  ========================  ==================  ==============================
Level      Verdict             Checks                    Run time            Open
=========  ==================  ========================  ==================  ==============================
oqa_slice  SIGNOFF PASS        28 passed, 6 not          1,464 s (11:28:44   none
                               applicable                to 11:53:08)
oqa_merge  SIGNOFF PASS        28 passed, 6 not          704 s (11:53:15     none
                               applicable                to 12:04:59)
oqa_top    SIGNOFF FAIL        29 passed, 1 failed,      3,041 s (12:05:20   drop check, a tool item
                               4 not applicable          to 12:56:01)        (section 3.3)
=========  ==================  ========================  ==================  ==============================

The slice and the merge are signed off at release 1.0. The top is not: its
drop check fails at 2.0977% on VDD and 2.4359% on VSS against 1.7%, the item
that the pending list holds as a tool item, and which counts as a failure
under the release bars. Every other check of the top passed, its timing, DRC
on 256 of the die's 1,276 windows, LVS, crossings, bench, mutants, coverage,
levels, goals and record among them. The whole command, synthesis and
layout included, ran from 11:15:51 to 13:04:37 on 26 December 2026, and the
project's target scripts all passed after it.

3.2  Targets
------------

The release's layouts are the same, file for file, as those of the last
whole runs: the final netlist and DEF of every level built on the clean
checkout equal those of the slice's route-29, the merge's route-25 and the
top's route-30. The figures below come from those runs and from the release
run, as named.

==================================  ========================  ==========================================  ======================
Target                              Limit                     Measured                                    Run
==================================  ========================  ==========================================  ======================
Setup at SS (5% OCV, 22 ps          met                       slice +5.7 ps, merge +11.5 ps,              signoff-slice-6,
uncertainty, 740.7 ps)                                        top +55.4 ps                                signoff-merge-7,
                                                                                                          signoff-top-6
Hold at FF (8 ps uncertainty)       met                       slice +4.0 ps, merge +10.8 ps,              same
                                                              top +10.4 ps
Setup and hold across all levels    met                       +15.5 ps at SS, +9.8 ps at FF               flat-9
Cross-partition hold                met                       +22.4 ps at FF                              flat-9
Insertion delay                     640 ps                    503.3 to 544.8 ps at SS                     flat-9
Skew across both levels             120 ps                    41.4 ps at SS, 37.4 ps at FF                flat-9
H-tree tap spread                   15 ps                     6.8 ps at SS, 5.5 ps at FF                  flat-9
Partition latency window at SS      270 to 320 ps             slice 276.6 to 316.5 ps,                    route-29, route-25
                                                              merge 288.1 to 310.0 ps
Bank clock ahead of its lane        0 to 20 ps                slice 0.9 to 17.4 ps,                       route-29, route-25
                                                              merge 9.2 to 18.6 ps
Throughput                          3.96 reports a lane       3.999 a lane (31.988 a cycle)               bench run workload
Last end marker to axi_awvalid      26 cycles                 20 cycles                                   bench run latency
Hold buffers                        under 7% of cell area     slice 4.16%, merge 2.24%, top 6.04%         cells-9
SLVT share                          at most 28% of cells      slice 7.43%, merge 1.27%, top 6.22%         cells-9
Static IR drop, partitions          0.3%                      slice 0.298% VDD, 0.25% VSS;                signoff-slice-6,
                                                              merge 0.257% VDD, 0.185% VSS                signoff-merge-7
Static IR drop, top                 1.7%                      2.10% VDD, 2.44% VSS by the sign-off        signoff-top-6, drop-5
                                                              check (tool item); 0.432% and 0.320%
                                                              with the partition straps in 4 um pieces
Power at the sustained workload     none                      slice 85.6 mW, merge 20.9 mW, top 367.0 mW  same as setup
Outline                             3:2 at 62%                434.160 x 289.440 um (1.5000), 62.4%        place-25
Mutants                             26 of 30, 14 of 20        slice 30/30 and 19/20, merge and top        same as setup
                                                              30/30 and 20/20
Coverage                            90%                       100% of lines and branches, every level     same as setup
==================================  ========================  ==========================================  ======================

3.3  Open items
---------------

Every open item stands in the project's pending list with its figure and
cause. Those of the release are given below.

===================================  =========================================================
Item                                 Figure and cause
===================================  =========================================================
oqa_top, drop check (a tool item)    2.0977% on VDD at u_slice1 and 2.4359% on VSS at
                                     u_slice3 against 1.7% (signoff-top-6). The check puts
                                     each partition's whole current at one node at the
                                     middle of each supply strap; its own current file
                                     shows 1.2 mA entering one strap at one point and one
                                     8-cut via stack, and its log reads an average drop of
                                     0.29 mV. ``make top-drop``, with the straps cut into
                                     4 um pieces, stands in for it and
                                     reads 0.432% and 0.320% (drop-5). Run again on
                                     route-30 (top-ir4), the check read the same, and its
                                     strap model passes only with partition straps three
                                     times as conductive (drop-probe-1, record 014).
slice mutant 97                      survives (19 of 20 control mutants killed, bar 14): lane
                                     5 reads its bank in every cycle, and no port shows the
                                     extra reads; a monitor at the macro is refused by the
                                     design check as reaching inside the design. A later
                                     proof shows that no port of the lane changes in
                                     function mode (proof-1, record 015).
placement estimates                  the project's own gate at placement reads -32.6 ps of
                                     setup in the slice (place-25), with ideal clocks and
                                     estimated wires; the routed slice meets setup.
===================================  =========================================================

The following are weaknesses rather than misses, and are listed in the
Integration notes, section 9: the slice's VDD drop lies 0.002 points under its
share; the SRAMs have a typical Liberty view only, so every path through them
at SS and FF is an estimate with a 10% derate each way; and the partitions'
flow does not see the slew of their scan-enable trees, which sign-off's
electrical check passes.

3.4  What the release holds
---------------------------

``make views`` on the same commit gathers the hand-off set of every level
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode)
under build/views; the Integration notes, section 8, list the files and the
check that compares them with what the top was built with. It ran on the
release checkout after the release run (run views-release-1, record 014),
and its check passed all 73 items. Nothing built is committed. The figures
of this release come from the commit named above; a later commit that
changes the RTL, the constraints or the flow needs a new release run.

3.5  Rebuilding release 1.0
---------------------------

Release 1.0 is rebuilt from its own commit, on a clean checkout with an
empty build folder, by the same command that made it::

    git clone REPOSITORY oqa-1.0
    cd oqa-1.0
    git checkout dad66c10a71a5a68666cd8e653934fbb460407bd
    make signoff SIGNOFF_FLAGS=--release

At that commit the top is laid out from its own synthesis, and there is no
ECO stage. Release-1 rebuilt the layouts of every level file for file in
this way (record 013). From release 1.1 on, the top's base layout is release
1.0's routed top itself: ``make check-base-netlist`` synthesizes the top
again from the release commit and compares it with the committed netlist
that the base is laid out from, and the routed base equals route-30 file
for file (run base-1, record 016).
