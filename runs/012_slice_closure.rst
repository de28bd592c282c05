..
   ============================================================================
   012_slice_closure.rst : slice setup, slice drop and clock legs by flavour
   ============================================================================

================================================================
Run 012: slice setup, slice drop and the clock legs by flavour
================================================================

The slice ended its whole sign-off run on route-25 in SIGNOFF OPEN
(signoff-slice-5), with setup at SS 2.0 ps short on one input path and its
VSS drop at 0.326% against its 0.3% share. Both are closed on route-29 of
the slice, which ends in SIGNOFF PASS (signoff-slice-6). The merge is
unchanged (route-25, signoff-merge-7), and the top was laid out again on the
new slice views (route-29 of the top).

1  Setup on the skid input paths
================================

Sign-off's worst path on route-25 ran from pipe_valid[6] into
g_pipe[6].u_skid.in_ready. Its 197 ps at SS held two cells that only pad
hold: a BUFx4 of the placement's hold repair (40.2 ps at SS, 15.5 ps at FF)
and a BUFx2 that the routed stage's mend had put at the flop's data pin in
the first ECO round (34.1 ps at SS, 12.6 ps at FF), where setup then read at
least 15 ps. At FF the path kept 13.5 ps of hold.

The pattern was general. The static timer, run on route-25's final netlist
and SPEF one corner a session, gave for the 1,280 skid data pins: 892 under
15 ps of setup at SS, while their hold at FF lay between 7 and 23 ps. The sum
of setup and hold was at least 9.5 ps on every one of them, so each path had
room that the padding's cells, slow at SS for what they give at FF, did not
use. The router's log of route-25 shows why repair left it: in the second and
third ECO rounds repair_timing's setup moves were taken back, since "timed in
full, it ended worse than it began".

Two attempts in run record 011 missed: sizing the tree's own leaves on
extracted wires met setup by 0.03 ps and missed hold at FF by 0.75 ps
(route-24), and mending hold pins under 3 ps cost about 4 ps of setup.

The third attempt swaps cells of the worst paths to a faster threshold
flavour (R to L to SL) after the ECO rounds, while hold through the cell's
output keeps the ECO's 6 ps and the endpoint gains. In ASAP7 the three
flavours of a cell have equal pins and obstructions and differ only in the
threshold layers (the kit's three LEF files were compared cell by cell), so
no wire changes and nothing is routed after it. On route-29, 250 cells were
swapped: 206 hold buffers, 19 port buffers and 25 logic cells.

==========  ==========================================  =============  ==========
Run         Change                                      Setup/hold     Sign-off
                                                        router (ps)    (ps)
==========  ==========================================  =============  ==========
route-25    before                                      -4.7/+3.0      -2.0/+2.3
route-28    clock buffers spread (section 2), flavour   -9.5/+0.8      +5.9/+3.3
            trim of 278 cells                           then +5.0
route-29    clock legs by flavour too (section 3),      +5.0/+1.0      +5.7/+4.0
            flavour trim of 250 cells
==========  ==========================================  =============  ==========

Route-28's ECO rounds ended at -9.5 ps before the trim, against -5.8 ps on
route-25, since the spread clock buffers moved the tree. The sign-off figures
of route-28 come from a run of the slack and drop checks alone
(slice-try28), those of route-29 from the whole run signoff-slice-6. The
router's hold at FF (+1.0 ps) is read with both corners loaded and lies below
sign-off's (+4.0 ps), as in earlier runs.

2  VSS drop beside bank 0
=========================

Every one of the thirty worst VSS nodes of signoff-slice-5 lay on the ground
rail at y = 34.02 um, the first row above the bank row. The worst,
clkbuf_leaf_18_clk (a BUFx16f leaf, 34.9 uW), stood in one 1.2 um gap between
straps with bank_clock6895 (the bank buffer of bank 0, 41.4 uW). The drop
check's current file shows the rail's current leaving through single-cut M2
to M5 stacks every 2.4 um, the one at x = 15.12 um carrying 63 uA: the drop
lay in the stacks, not along the rail.

The slice now gives each clock buffer a gap whose straps no other clock
buffer uses on the same rails (bank buffers first, since they must stand by
their macro's clock pins), so that no stack carries two clock buffers.

=========  =============================  ================  ================
Run        Change                         VDD (limit 0.3%)  VSS (limit 0.3%)
=========  =============================  ================  ================
route-25   before (signoff-slice-5)       0.234%            0.326%
route-28   clock buffers spread           0.298%            0.25%
route-29   as route-28 (signoff-slice-6)  0.298% (2.09 mV)  0.25% (1.76 mV)
=========  =============================  ================  ================

VDD is now the nearer of the two: 2.09 mV at bank_clock6895 (14.90, 34.29),
0.002 points under the share. The drop check reports it as 0.30% and passes
it. This small margin is listed as a weakness in the integration notes.

3  Clock legs after the rounds
==============================

On route-28 the stage's latency report failed: the tree reached 320.1 ps
against 320, and banks 5 and 6 led their lanes by up to 22.0 and 22.3 ps
against 20. The clock trim of the first ECO round had left lane 5 at 299.5 to
310.2 ps; after the rounds, which routed 2,044, 842 and 62 nets again, the
lane read 306.9 to 318.5 ps and its bank 296.5 ps (1.5 ps later). The lane's
leaves were already at the largest size. After the rounds, each bank's lead
and bank buffer, and the first root pad, are now set once more among the
flavours of their own size, toward the clock trim's aims; this moves no wire.
On route-29 at SS the tree reads 276.6 to 316.5 ps, the banks lead their lanes
by 0.9 to 17.4 ps (bank 5: 0.9 to 12.5 ps), and the port registers lie within
18.9 ps of their mean. The merge sets no leg by flavour, since its legs stayed
inside the window without it (signoff-merge-7), so its layout is rebuilt as it
was signed.

4  Top
======

The sign-off command's drop check was run again on the top of route-25 with
the installed version (1.6d, run top-ir3): 2.0957% on VDD at u_slice1 and
2.4336% on VSS at u_slice3, the same as signoff-top-4, so the tool item stays.
Its log reads an average drop of 0.29 mV against the worst 17.0 mV, which sits
at the one node where the whole current of a strap enters.

The top was laid out again on the route-29 slice views (route-29 of the top):
setup +57.9 ps at SS and hold +11.8 ps at FF in the stage check, taps 6.9 ps
and 5.6 ps apart at SS and FF, hold buffers 6.04% of the top's cell area
(4.66% on route-25), since the new slice views ask more hold at the pipe pins.
Its whole sign-off run (signoff-top-5, stopped once this was seen) failed the
electrical check: a BUFx2 at the end of the scan-enable tree drove the SE pins
of 44 station flops at 390 ps against 320 at SS. The synthesis constraints
hold scan_en at 0, every later stage reads them, and the flow's timer then
computes no slew on that tree (it read 0 ps at the buffer's output), so no
repair saw it. The top's ECO now runs one more design repair with scan_en free
(route-30 of the top): the static timer then reads no slew or capacitance
violator at SS, the stage check +55.7 ps of setup at SS and +10.2 ps of hold
at FF, and the taps 6.9 ps and 5.6 ps apart. The partitions keep the flow they
were signed with, since their trees met the limit in signoff-slice-6 and
signoff-merge-7; the same blind spot stands in their flow and is listed in the
integration notes.

Its whole sign-off run on route-30 (signoff-top-6) ends in SIGNOFF OPEN with
28 checks passed and the drop check open on the tool item alone: 2.0977% on
VDD and 2.4359% on VSS. Setup at SS is +55.4 ps, hold at FF +10.4 ps, and
the power at the sustained workload 367.0 mW. DRC passed on 256 of the die's
1,276 windows. On the same layout ``make top-drop`` reads 0.432% on VDD and
0.320% on VSS (drop-5), and its self-test with eight feed points a rail fails
at 440% and 383%, as it must.

5  Flat timing and the target scripts
=====================================

Run flat-9 times route-29 of the slice, route-25 of the merge and route-30
of the top flat, one corner a session; run cells-9 counts the cells of the
same layouts. Run flat-8, on the top's route-29, read the same setup, hold,
insertion, skew and taps, and +22.3 ps of cross-partition hold at FF.

==========================  ========================================  =======
Target                      Figure                                    Run
==========================  ========================================  =======
Setup at SS, all levels     +15.5 ps                                  flat-9
Hold at FF, all levels      +9.8 ps                                   flat-9
Cross-partition hold, FF    +22.4 ps, none of 6,729 paths misses      flat-9
Insertion at SS             503.3 to 544.8 ps                         flat-9
Skew at SS and FF           41.4 ps and 37.4 ps                       flat-9
H-tree taps at SS and FF    6.8 ps and 5.5 ps apart                   flat-9
Hold buffers                slice 4.16%, merge 2.24%, top 6.04%       cells-9
SLVT share                  slice 7.43%, merge 1.27%, top 6.22%       cells-9
Cells                       slice 61,443, merge 19,702, top 9,337     cells-9
==========================  ========================================  =======

The floorplan checks and a pattern shifted through every scan chain of the
routed netlists also passed on these layouts, and the four-state reset check
passed at every level.
