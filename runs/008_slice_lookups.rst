..
   ============================================================================
   008_slice_lookups.rst : slot lookups at the skid buffers and the bank row
   ============================================================================

==================================================
Run 008: slot lookups, end decode and the bank row
==================================================

1  Cause
========

After the skipped runs came in (run 005) the slice read -80.8 ps at placement
(route-2, estimated parasitics, ideal clocks), and every lane but 2 and 6
missed. The worst path ran from a skid buffer entry through the head select,
a buffer tree on the head's slot and the 128-way lookups of the pending,
ended and skip bits, then through the hold and skip logic to the grant and
every S1 data flop::

    g_pipe[7].u_skid.g_entry[1].data[65]  QN                     80.9
    _50875_/Y (AO32x1)                    head select           138.6
    rebuffer2255/Y (INVx1)       fanout 9, slew 121.5 ps        238.4
    _51087_/Y (NAND3x1)          slew 172.8 ps                  582.6
    g_lane[7].u_lane.s1_count[0]/D                              766.7
    -80.8   slack (VIOLATED)

The pending and ended bits sat in the tracker below the bank row, while the
head's slot came from the skid buffers above it, so each lookup crossed the
row twice within the cycle. The tracker's own path (-58.1 ps) broadcast an
end marker from S2 to all 128 slots through two buffers of fanout 21 and 18
before the row fill.

2  Fix
======

The cycle behaviour is unchanged, so the lane model was not changed.

- The skid buffer keeps a copy of the head's slot and marker in flops. The
  reuse wait looks up from the copy, and the head select leaves the path.
  While the head entry is empty the copy follows the port, so the port valid
  stays off its input.
- The reuse wait passes the ended bit to S1 as looked up, and S1 joins it to
  the skip flag. The run bits take the same split a cycle later.
- The S1 data flops load whenever S1 can move, so the grant reaches s1_valid
  alone. Their contents count only while s1_valid is set.
- The last pop's slot and markers load in every cycle and count only after a
  pop, which takes the grant off those flops too.
- The lane decodes an end marker's slot in two one-hot halves as it enters
  S2, so the tracker's end and row fill selects start at flops.
- The bank row stands on the inner edge of the core, so the tracker and the
  close engine lie above it with the skid buffers.

A register stage on the tracker's updates was not taken. It would have added
a cycle to the close and to end_to_write, and the end decode alone gave the
tracker +43.1 ps. Lookups done once per skid entry and selected afterwards
(the first variant of this run, with the S1 change and a kept partial decode
in the tracker) raised the synthesized cells from 41,314 to 48,927 and still
read -67.3 ps with the row at 0.38.

The outline follows the netlist: 6,907.4 um2 of cells and 2,247.2 um2 of
banks at 55% give a die of 155.952 x 112.320 um, one step larger than the
152.928 x 110.160 um of route-2::

    [INFO FLW-0831] Outline: cells 6907.4 um2, macros 2247.2 um2,
      die 155.952 x 112.320 um, 55.9% of the core.

3  Result
=========

The figures below are from the stage check after placement (place-8) at SS,
estimated parasitics and ideal clocks, with the worst S1 endpoint of each
lane. The tracker and close rows give the worst endpoint of the unit.

=================  ===============  =============
Figure             route-2          place-8
=================  ===============  =============
WNS                -80.8 ps         -7.6 ps
TNS                -2,918.0 ps      -12.4 ps
Lane 0             -15.9 ps         -7.6 ps
Lane 1             -53.0 ps         +14.8 ps
Lane 2             +9.0 ps          +0.5 ps
Lane 3             -42.7 ps         +24.7 ps
Lane 4             -18.1 ps         +16.2 ps
Lane 5             -44.6 ps         +19.5 ps
Lane 6             +1.5 ps          +22.9 ps
Lane 7             -80.8 ps         +29.8 ps
Tracker            -58.1 ps         +43.1 ps
Close engine       +23.2 ps         +27.0 ps
Hold, SS and FF    -7.4 ps          -11.5 ps (FF)
Cells synthesized  41,314           47,218
Flops              8,486            8,774
Cells placed       45,939           51,411
Cell area          6,800.0 um2      7,216.1 um2
Filled             57.5%            57.8%
GRT edges over     1,029            541
=================  ===============  =============

The last row counts the gcell edges over their adjusted capacity in the
global route of the placement report. Every one has free tracks in both
runs. The three endpoints that still miss are two popcount paths of lane 0
(-7.6 and -2.7 ps) and scan_out[3] (-2.1 ps).

The same netlist was carried on through the tree and routing to the final
stage (route-3), whose stage check reads::

    STAGE_CHECK router_violations 0
    STAGE_CHECK setup_slack_slow_ps 21.5
    STAGE_CHECK hold_slack_fast_ps 9.7

The clock latency at SS then runs from 273.9 to 307.8 ps, inside the window
of 270 to 320 ps, and the port registers stay within 11.3 ps of their mean.
The banks still run -10.1 to +30.7 ps ahead of their lanes against 0 to
20 ps. No sign-off run was made on this layout.

Legal traffic is unchanged: 31.988 reports a cycle and 20 cycles from the
last end marker to axi_awvalid. The protocol models, which this run leaves as
they were, ran again with the same state counts (slot protocol 18,621,459 in
204 s, lane pipeline 10,176,518 in 257 s). The testbench passes at LANES = 8,
4 and 3 (17 runs), and the sign-off command passes lock, design and bench at
the slice and the top. Its mutant check passes at the slice (28 of 30, and
19 of 20 in control logic) and at the top (30 of 30, and 18 of 20). The
survivors in the slice's modules are the last pop, its end marker and the
begin-only flag in the skip logic of single pipes, and the bank read enable.
The top's other survivor is a reset value of the merge accumulator.

4  Variants
===========

Each variant below was synthesized and placed with the flow's settings
unless named, and read at placement as above. They show how far one
placement moves from another with the same logic, which is why the margin
was sought in the floorplan as well.

==============================================  ==================  ========
Variant                                         Worst endpoint      WNS (ps)
==============================================  ==================  ========
route-2 RTL, row at the inner edge              lane 5 popcount     -50.0
lookups per skid entry, row at 0.38             tracker pending     -67.3
lookups per skid entry, row at the edge         lane 0 popcount     -30.1
head copy and end decode, row at 0.38           lane 5 skip         -46.3
head copy and end decode, row at the edge       lane 3 popcount     -8.9
place-8 without the end decode                  scan_out[3]         -43.6
the same, row at 0.10 of the free height        tracker pick        -57.2
the same, row at 0.16 of the free height        tracker pick        -147.0
place-8, placement density 0.60                 pipe 5 head copy    -52.1
place-8, placement density 0.66                 scan_out[3]         -22.7
place-8 at 58%, die of route-2                  scan_out[3]         -32.9
==============================================  ==================  ========

With rows left below the banks the tracker is split across the row. Without
the end decode the close engine's adder synthesizes slower (-34.6 ps), which
is not a path that this run changed. The variant at 58% keeps the die of
route-2 and so the top's floorplan, at 58.2% of the core, and was not
routed.

5  Open
=======

- The slice die grows by one step, so the partition views and the top's
  floorplan must be made again. The top was not run.
- Hold at placement is -11.5 ps at FF against -7.4 ps before, and -4.0 ps at
  SS from scan_in[0] into the first flop of its chain, which now stands
  beside the pin. Both are repaired after the tree, and route-3 holds +9.7 ps
  at FF and +26.0 ps at SS. The landing gate has no pending row for the
  slice's hold at SS after placement, so it fails there.
- The skid buffer's head copy closes a loop through the lookups, the grant
  and its own input. It met by +5.2 ps here and missed by 52.1 ps at a
  placement density of 0.60.
- No equivalence check between the route-2 RTL and this RTL was run. The
  argument for unchanged cycle behaviour rests on the testbench and on the
  reasoning above.
- The slice's mutant survivors get no new test here, since the testbench is
  kept by its own author.
