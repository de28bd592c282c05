..
   ============================================================================
   016_eco.rst : error interrupt by ECO on the routed top
   ============================================================================

===================================================
Run 016: the error interrupt as an ECO on the top
===================================================

Release 1.1 adds ``apb_irq`` and IRQ_ENABLE (the Interface specification,
section 7.4) inside the top's register file. The change was made on the
routed top of release 1.0, as the Specification, section 13, describes. This
record covers the base, the ECO stage and its checks.

1  Base
=======

The top is laid out from release 1.0's synthesized netlist, committed with
the script that writes it. ``make check-base-netlist`` synthesized the top
again from commit dad66c1 and found the committed file equal byte for byte.
Run base-1 laid the top out from that file on a clean checkout, with the
partitions of route-29 and route-25: its final DEF, netlist and SPEF equal
those of route-30 byte for byte, and the whole top flow took about three
minutes at 4 threads.

2  Patch
========

The generator compared the base netlist with the synthesis of the new RTL
(3,187 cells against 3,148). Of every register's data pin, output and
partition or memory input, 21 endpoints changed: ``apb_irq``, the twelve new
registers and ``u_apb_bridge.read_data_held[7:0]``, whose cone now holds the
read of 0x014. Structure alone would have marked 553 endpoints, since
synthesis rebuilt the station and read-mux logic around the change, so
sameness is decided by simulating both netlists on the same 4,096 random
leaf values. The patch adds 12 registers and 115 gates, reuses 16 gates of
the base and removes 50. A first patch reused a gate that the base's layout
no longer holds, so the generator reads the routed base's netlist as well.

3  ECO stage
============

The first stage run (eco-1) repaired timing with the routed flow's own
rounds. They saw the whole design, padded 1,495 narrow hold endpoints of the
base with 788 buffers, resized 1,270 cells, and left setup at -677 ps after
three rounds. That breaks the aim of the ECO, so the stage now holds every
cell and net of the base outside the change (eco-2, eco-3), and repair may
touch only the new cells and the touched nets.

In eco-3, with the committed patch, the new pin went on M4 at y = 132.588 um,
the next place above ``apb_pready``. The new cells moved at most 2.1 um in
legalization, after 692 fill cells near them were taken out, and 265 nets
were routed again. The nine new clk flops joined chain 20 after
``u_regfile.error_pipe[0][4]`` and the ``apb_irq`` flop joined chain 23
after ``u_apb_bridge.apb_pready``. The timing of the stage is given below.

==========================  ========  ========  ===========================
Step                        Setup     Hold      Changes
==========================  ========  ========  ===========================
after routing               -300.4    +10.3     new x1 gates over long wires
                                                on the read path
round 1                     -2.4      +10.3     129 cells, 216 nets
round 2                     +7.9      +10.3     5 cells, 10 nets
stage check                 +6.7      +10.2     SS setup, FF hold
==========================  ========  ========  ===========================

The worst path before repair ran from ``access_address[8]`` through three
new gates, each an x1 cell driving 4 to 11 loads, into
``read_data_held[3]``. The whole stage, with final report, extraction and
GDS, ran in about two minutes.

4  Checks
=========

The sign-off command's frozen check (signoff-top-7) compares the final DEF
with route-30's. Placement, clock tree, pins, pin order and outline pass,
with the generated list allowing the 77 removed gates (50 of the patch and
27 buffers of the base that then drove nothing), the 12 added flops, the pin
and its neighbour ``scan_en``. Its figures are 200 cells added, 77 removed,
0 resized, 0 moved and 475 nets with new wires.

The two equivalence runs against route-30's netlist pass (``make
equiv-eco-oqa_top``): 7,230 compare points, with the read data of an access
to 0x014 cut to a shared input in one run and IRQ_ENABLE held at 0 in the
other. Each fails, as it must, on a copy with a changed CONFIG read or a
miswired command station, and neither sees a wrong IRQ_ENABLE read, which
the netlist's check against the new RTL does (``make equiv-eco-selftest``).
The sign-off command's equivalence and RTL checks pass too.

The scan shift simulation traced and shifted every chain of the ECO top
(chains 20 and 23 now 334 and 68 flops). The partitions' views made after
the ECO equal release 1.0's file for file, the GDS with its dates masked
(``make compare-views``, against the views of the release 1.0 checkout).
The bench's new ``irq`` run and its checker pass in all 12 runs at LANES 8
and in the runs at LANES 4 and 3. The sign-off mutants check drew 30
mutants of the top's RTL and the bench caught all of them (20 of 20 control
mutants), with every line and branch covered (run tb_irq_func), but none of
the 30 fell in the interrupt's new lines. Six damaged copies of the
interrupt logic (mask not applied, pin stuck low, one pclk slower, the
synchronizer skipped or one stage short, the pin's reset removed) each fail
the ``irq`` run.

5  Before and after
===================

The figures below compare release 1.0's top with the ECO top.

==============================  ==========================  ==========================
Figure                          1.0 (route-30)              1.1 (eco-3)
==============================  ==========================  ==========================
Top cells                       9,337                       9,460
Top nets                        12,480                      12,603
Setup at SS, sign-off           +55.4 ps                    +10.5 ps
Hold at FF, sign-off            +10.4 ps                    +10.5 ps
Setup at SS, flat               +15.5 ps                    +6.7 ps
Hold at FF, flat                +9.8 ps                     +9.8 ps
Insertion at SS                 503.3 to 544.8 ps           503.3 to 544.8 ps
Skew at SS and FF               41.4 ps, 37.4 ps            41.5 ps, 37.4 ps
Tap spread at SS and FF         6.8 ps, 5.5 ps              6.9 ps, 5.5 ps
Cross-partition hold at FF      +22.4 ps                    +22.5 ps
Hold buffers, SLVT share        6.04%, 6.22%                5.97%, 6.40%
Drop, sign-off check            2.0977%, 2.4359%            2.0977%, 2.4359%
Drop, ``make top-drop``         0.432%, 0.320%              0.432%, 0.318%
==============================  ==========================  ==========================

The 1.0 figures come from signoff-top-6, flat-9, cells-9 and drop-5, and the
1.1 figures from signoff-top-7, flat-10, cells-10 and drop-6. Setup at the
top falls to the new read path from ``access_address`` into
``read_data_held``, which meets the clock with 10.5 ps in sign-off; the
partitions' paths are unchanged. The drop check reads exactly as at 1.0, a
tool item (section 6).

6  Open
=======

The top's drop check still fails by its strap model, as before the ECO, and
stays a tool item in the pending list. The mutants check placed no mutant in
the new lines, so the interrupt logic rests on the bench's own damaged
copies. The bench finds ``apb_irq`` falling one clk cycle sooner after a
core reset than the general latency, since ``irq_request`` is cleared with
the register file, and the Interface specification now says so. The
IRQ_ENABLE meeting is placed in its clk cycle by the same crossing as the
W1C meeting, which no port shows.

7  Release run
==============

Release 1.1 was built by ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e59626f with an empty build folder (run release-4, from
21:53:43). Synthesis and the layout of all three levels, the top's base and
its ECO stage included, took 10 minutes at the thread counts that the flow
settings pin (slice 8, merge 4 beside it, top 4), and rebuilt the slice's,
the merge's and the top's final DEF, netlist and SPEF file for file. Two
earlier release runs were stopped: release-2 on commit 11275d0, after its
layout had rebuilt the same files, because the committed figures of the top
still were release 1.0's, and release-3 on c9cae3c, whose slice failed its
record check because the shared bench's workload now starts 70 ns later.
Both were recorded (record-top-1, record-slice-1, record-merge-1) before
release-4.

Release-4 gives SIGNOFF PASS for the slice (1,160 s) and the merge (655 s)
under the release bars, and SIGNOFF FAIL for the top (2,941 s) with only the
drop check failing, at 2.0953% on VDD and 2.433% on VSS, a tool item. The
top's other 30 checks passed, frozen, equiv, rtl, DRC and LVS among them.
The whole command ended at 23:31:49, and every target script passed after
it, with the figures of flat-10, cells-10 and drop-6.

The command's check lines and verdicts are kept in runs/excerpts/release_4.txt.
