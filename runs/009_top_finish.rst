..
   ============================================================================
   009_top_finish.rst : the top to its final stage, and drop at the clock buffers
   ============================================================================

=============================================================
Run 009: the top to its final stage, and the partitions' drop
=============================================================

1  Scan paths at the top's placement
====================================

The top read -51.4 ps at placement (route-2) on one path, from the west pin
scan_in[18] across the die to the merge's scan_in[2]. The merge's timing view
keeps that input's setup check, which scan_en switches off in the flat
netlist, so the func-mode budget of 30% of the clock applied over 370 um of
wire. The 20 partition scan inputs now enter through plain top flops, as the
outputs already left through them. The next placement (place-9) then missed
by 47.4 ps at scan_out[22]: the stitch had cut the strip of chain 22 into two
halves across the pins' edge, and the return half held only flops beside
slice 1, so the chain ended on a reset flop there. Chains now run out through
the even bands of their strip and back through the odd ones, and end on the
flop nearest their scan_out pin. place-9 read +51.4 ps of setup at SS.

The same rule took the slice's scan_out[3] from -37.8 ps to met: chain 3 had
ended in the close engine, 100 um along the inner edge from its pin.

2  Router violations at the top
===============================

The top's detailed route left 10 violations (route-4), all on M6 at the
slices' inner edges (y = 172.80 um over slices 0 and 1, y = 112.26 um under
slices 2 and 3): end-of-line keep-outs, spacing, minimum area and three
shorts between landings on neighbouring pins. The slices' placed pins stood
on every other M5 track (0.096 um), closer than the top's M6 landings allow.
Three passes of the routed ECO, which reroutes the nets of every violation,
left the same 10. With the slice's placed pins four tracks apart, the top
routes with no violation (route-5), and its final stage writes the GDS and
the SPEF for the first time.

The routed ECO now runs at the top too, without the partitions' tree trim:
it reroutes violations first, since extraction stops on a short, and then
repairs setup and hold on extracted wires.

3  Pipe inputs at the top
=========================

On route-5 the top read -8.9 ps of setup at SS and -20.2 ps of hold at FF,
all on pipe inputs (1,225 of them at FF), which run straight from the die's
pins to the slices' pins across the 2.16 um edge margin. The top's pipe
budget counts from the early-derated mean of its own registers (269.3 ps at
FF), while the slices' skid flops clock some 15 ps after it, and the derates
on both trees add the rest. A margin of 30 ps each way on the slices' pipe
inputs left the skid entries' window too narrow for the slice's routed
repair (-5.9 ps setup, -36.0 ps hold), and a hold margin of 25 ps alone left
-26.2 ps on write_pointer flops whose clock stood 31 ps after the tree's
mean, in a layout whose tree came out one level deeper. On the present tree
a hold margin of 20 ps left one skid head flop 1.2 ps short, on a cone close
on setup. The routed ECO now puts a delay buffer at the data pin of any hold
miss whose pin has 15 ps of setup to spare, and that flop then held. It also
routes again any net that repair left without wires, which had stopped the
top's extraction on 66 open nets.

4  Drop at the clock buffers
============================

The merge's drop check failed at its store's clock buffer, which the tree
step had placed at a row end beside the store (0.502%, signoff-2). The slice
read 0.76% on VDD and 0.77% on VSS at two bank clock buffers (signoff-slice-1,
the first whole run of the slice). Every clock buffer is now centred between
a power and a ground strap on its own row after the tree.

==================================================  =========  =========
Layout                                              VDD        VSS
==================================================  =========  =========
merge, straps every 2.40 um (signoff-2)             0.502%     passed
merge, buffers centred before legalizing            0.464%     passed
merge, buffers centred after legalizing             0.316%     passed
merge, straps offset 0.84 um (merge_ir3)            passed     passed
merge, present layout route-10 (merge_ir4)          passed     passed
slice, straps every 3.84 um (signoff-slice-1)       0.764%     0.769%
slice, buffers centred (slice_ir2)                  0.380%     0.405%
slice, straps every 2.40 um (signoff-slice-2)       0.330%     passed
==================================================  =========  =========

In the merge the power strap beside the store stood 0.02 um past its rows'
ends, so the rails there ended 1.6 um from their last via; an offset of
0.84 um puts that strap on the rows' ends. In the slice few straps at 3.84 um
cross the short rows between banks.

5  Every level after the changes
================================

Both partitions were laid out again with all of the above (place-10, then
route-10 for the merge and route-11 for the slice), and the top on their
views. The final stages are read with the constraints read again on the
final SPEF, as sign-off reads them. The slice's routed ECO then met hold at
FF with a buffer at one skid head flop's data pin, and sign-off's electrical
check found 376 ps of slew (limit 320) on an INVx1 that setup repair had left
driving nine loads of scan_en over 46 um, which the router's timer read as
55 ps. The ECO now sizes the smallest inverters and buffers of wide nets with
seven or more loads up (325 in the slice), repairs the limits and repairs
setup last, and the slice's electrical check then passed.

On those views the top read -38.0 ps at placement (place-12): the command
station sat in the west column, and the merge's cmd_ready crossed the band to
64 enables. Held in a region at the band's east end it read +22.1 ps
(place-13). Its routed ECO then thrashed on the pipe links: hold repair put
buffers inward of the slices' edge rows, one HB1xp67 adding 166 ps and 294 ps
of slew on pipe_mask[977] (-100.2 ps at SS). The top now keeps the 2,400
pipe nets as plain wires (route-13).

==========  ==========  ==========  ==========  ==========  ==============
Level       Placement   Final SS    Final FF    Router      Tree at SS
            setup (ps)  setup (ps)  hold (ps)   violations  (ps)
==========  ==========  ==========  ==========  ==========  ==============
oqa_slice   -2.4        +4.9        +6.2        0           277.6 to 313.0
oqa_merge   +37.3       +13.2       +11.6       0           283.6 to 298.9
oqa_top     +22.1       +25.5       -5.0        0           taps 6.4 apart
==========  ==========  ==========  ==========  ==========  ==============

The top's hold miss is on about 70 pipe inputs, where the slices' pad of
20 ps falls 5 ps short. The slice's tree is inside the window of 270 to
320 ps, with its port registers within 12.2 ps of their mean; between
layouts of this run it came out as deep as 318.9 to 356.5 ps, one level
more, with only the placement changed. The banks still run -19.8 to
+29.3 ps ahead of their lanes, and the merge's store -7.0 to +3.7 ps,
against 0 to 20 ps.

6  Flat timing
==============

Flat timing of these layouts (flat-3, excerpts in runs/excerpts) reads:

==============================  ================  ================
Figure                          SS                FF
==============================  ================  ================
Setup WNS                       +13.7 ps          +184.7 ps
Hold WNS                        +25.4 ps          +4.9 ps
Insertion delay                 500.4 to 542.2    300.0 to 335.8
Skew                            41.8 ps           35.8 ps
Tap spread                      6.6 ps            6.4 ps
Cross-partition hold misses     0                 0
==============================  ================  ================

Flat timing meets hold at FF on the pipe links (+4.9 ps) where the top,
timed by the slices' views, reads -5.0 ps. An earlier flat run (flat-2, on
the views before the pipe links were kept as wires) read -11.7 ps of setup
at SS on pipe inputs through the top's hold buffers. Hold buffers take 3.91%
of the slice's cell area, 1.78% of the merge's and 3.24% of the top's own,
against under 7%, and SLVT cells are 5.97%, 0.73% and 9.99%.

7  Whole sign-off runs
======================

The slice's run on route-11 (signoff-slice-2, 31.5 minutes at -j 6, written
to runs/signoff.csv with --record) passes 26 checks, among them slack (+5.7
ps of setup, +5.2 ps of hold in sign-off's own timing), electrical, clocks,
drc, lvs, gatesim, coverage and mutants, and fails only ir: 0.330% on VDD at
one bank clock buffer against 0.3%.

The top's first whole run (signoff-top-1, on route-13) passes lock, size,
placement, design, equiv, rtl, crossings, grid, parasitics, corners, bench,
coverage, power, routing, clocks, exceptions, constrained, sdc, macros, lvs
and gatesim. It fails:

- structure: 17 unread inputs, apb_pwdata[11] and [31:16], which no
  writable register holds, and an allowance for axi_bid, which the merge's
  pin reads at the top. The allowance now names the write data bits, and the
  structure check alone then passes (run top_struct).
- slack: hold at FF -5.4 ps on 81 of 4,842 endpoints, all pipe links.
- electrical: 2,481 ports run straight to partition pins with no top buffer.
- ir: 2.93% on VDD at slice 3 and 8.33% on VSS at slice 1 against 1.7%.

Its mutant check passed; its DRC check was still running after 66 minutes
when this record was written, so the run has no verdict here.

The merge's present layout (route-10) had no whole run; its drop check
passes on both nets there (merge_ir4), and its last whole runs (signoff-2
and signoff-3) were made on route-2.

8  Landing run
==============

The landing script (run ci-2) on a clean checkout with an empty HOME passed
all 34 of its steps in 2,070 s: the function checks of every level, the
bench at LANES 8, 4 and 3, the four-state reset check, the documents,
synthesis, every level's layout to its final stage, the scan shift
simulation, the stage gates after placement and at the final stage, the
floorplan checks, the early sign-off runs, equivalence of every level's final
netlist and the self-tests of the project's checks.
