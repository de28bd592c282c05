==========================
Botein-OQA Design Review
==========================

The architecture was reviewed before design work, from the requirements and
the architecture plan alone, by working concrete cases through it and
recomputing its budgets. Findings R1 to R14 come from that review, S1 to S6
from a second reading of the plan in which nothing was run, and M1 to M3 from
the protocol models of the Protocol models document, section 5. Each fix stands
in the Specification or the Interface specification. The first review found
the count widths, the SRAM count, the 21-cycle latency chain, the one-cycle
forwards, the insertion delay budget, the pin counts and the scan chains
sound. The status column gives the outcome of the covering test on the
present commit: the bench runs in the simulator at LANES 8, 4 and 3, the
protocol models, and the layout runs of the run table.

The findings are listed below. Run names are those of the Specification,
section 12.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 21 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The merged-count store had no defined contents after power-up or
       rst_n. A stale mask bit left a new query waiting forever, a full stale
       mask wrote a garbage sum, and a reset in mid-traffic mixed old and new
       slice counts.
     - high
     - Slice mask in flops cleared by reset, stored sum taken as 0 until the
       first partial of a use (sum-valid, see S1).
     - bench runs reset_core and reuse from random memory contents, four-state
       simulation through one query after reset
     - passed
   * - R2
     - At LANES below 8 a begin marker zeroed a lane entry shared by two pipes
       (pipe 4 adds 32 to slot 9, pipe 0's begin writes 8, the close reads 8
       instead of 40). Banks also held stale contents after reset.
     - high
     - Live bit per slot and lane. The begin marker only drives the reuse wait
       and the protocol checks.
     - bench run directed under make test-lanes (LANES = 4 and 3), cycle
       model of lane and tracker
     - passed
   * - R3
     - Two slots filling their rows in one cycle needed two close-queue
       entries, and a row that stayed full until its close read was queued
       again, so one slot closed several times and its duplicates blocked the
       slice link.
     - high
     - Close-pending vector set once by the update that fills a row,
       round-robin pick, row and pending bit cleared at the close read.
     - bench run directed, assertion of one partial per slot, use and slice,
       cycle model of lane and tracker
     - passed, seen at the results only
   * - R4
     - Banks rotated to face lanes above them are 33.6 um wide, so eight need
       269 um in a slice about 121 um wide, and their M4 power stripes turn
       parallel to the M5 straps.
     - high
     - Banks upright, alternating R0 and MY, 67 um of the slice width, M5
       straps at 4 um pitch or less, partitions near 70% utilization.
     - floorplan check in CI, early sign-off run on the placed slice, global
       route congestion map of the bank row
     - passed
   * - R5
     - With one feed point per bump at a 40 um pitch, the SRAMs alone (102 mW,
       about 1.7 W/mm2) give about 1.8% static drop at the top, above its
       1.5% share, before logic power.
     - high
     - Each rail on its own 40 um bump grid, each bump feeding the M9 straps
       over its pad footprint, straps sized for SRAM and logic power, split
       changed to 1.7% top and 0.3% partition.
     - IR check of the top grid as soon as it exists, then IR at each level
     - open: the sign-off check reads 3.81% on VDD and 4.33% on VSS at the top
       with each partition's current at the middle of its straps
       (signoff-top-3); with the straps in 4 um pieces, the top reads 0.436% and
       0.420% (drop-3); the slice (signoff-slice-3) and the merge
       (signoff-merge-5) pass their own checks
   * - R6
     - The begin wait missed an end marker still in S3 or the tracker update.
       End then begin on consecutive cycles overwrote the pipe's partial
       before its close, and the new end hid in a set bit, so the slot never
       closed again.
     - medium
     - Wait also while an end marker of the same pipe and slot is in the lane
       or the tracker update. An end on a set ended bit is flagged.
     - bench run markers
     - passed
   * - R7
     - A slice's partial for the next use of a slot, sent before the merge
       read out the previous use, waited at the head of its link, and an
       older query's partial behind it could never arrive. Reachable only when
       the reuse rule is broken.
     - medium
     - The partial is dropped and flagged, and the slice is recorded in an
       early set that is loaded into the mask at readout.
     - bench run reuse with a progress watchdog
     - passed
   * - R8
     - An APB access during rst_n alone held the bus for the whole reset, so a
       driver reading status before releasing rst_n hung itself. An
       acknowledge cut short by the reset could return reset data.
     - medium
     - Core-reset state synchronized into pclk, access ended with pslverr and
       zero data, read data register without reset, each handshake side
       re-armed only after seeing the other idle.
     - bench runs reset_core, reset_apb and reset_both
     - passed
   * - R9
     - A registered ready still reads 1 in the first cycle of its level's
       synchronous reset, so a report or command handshakes into logic in
       reset and is lost.
     - medium
     - Port ready flops reset one cycle ahead of their level and released one
       cycle after it, latencies from the pins specified.
     - handshake assertion in bench runs reset_core and reset_both
     - passed
   * - R10
     - The result readout had no store cycle. With a partial admitted every
       cycle, its clear write either collided with a partial's write (lost
       counts) or was dropped (mask stuck full, deadlock on reuse).
     - medium
     - Mask in flops, readout's store read ahead of admission for one cycle,
       a slot completing at the head takes its sum from the accumulator.
     - bench run axi, assertion of one access per store port per cycle
     - passed, seen at the results only
   * - R11
     - With 60 ps of skew inside a slice, a late bank clock needs about 50 ps
       of hold padding at the write pins at FF, which costs about 90 ps of the
       S3 loop at SS.
     - medium
     - Bank clock pins 0 to 20 ps ahead of their lane's S2 and S3 flops, hold
       repair on the forward, select and count branches.
     - slice timing run at SS and FF reporting the loop paths with
       bank-to-lane skew
     - open, bank clock advance missed
   * - R12
     - The sign-off clock check wants port registers within 37 ps of their
       mean. 1,190 pipe-side port flops arriving 60 ps after 62 band-side ones
       put the band side 57 ps off.
     - medium
     - Port registers of each level within 25 ps of their mean.
     - sign-off clock check on each partition at SS and FF after its tree
     - closed: slice 12.2 ps and merge 5.5 ps from their means at SS (route-11,
       route-10); the slice's clock check passed in signoff-slice-2
   * - R13
     - A slice tree at 260 to 320 ps and a shallower merge tree at 200 to 260
       ps each meet the 320 ps budget, yet give 135 ps of flat skew with the
       taps.
     - medium
     - One latency window of 270 to 320 ps for both partition types, merge
       padded at its root, top local trees built to the window.
     - latency window script after each tree, flat timing script at SS and FF
     - closed: slice 277.6 to 313.0 ps, merge 283.6 to 298.9 ps (route-11,
       route-10), flat skew 41.8 ps at SS (flat-3)
   * - R14
     - The throughput target asked for four reports per lane per cycle, which
       a lane cannot take, and a 99% goal needs long queries because each close
       costs every lane a cycle.
     - medium
     - Goal stated as reports per cycle over LANES, at least 3.96, with
       workload queries of at least 2,000 reports per pipe between closes.
     - bench run workload, goal throughput_over_lanes
     - passed
   * - S1
     - After an early partial, the first admitted partial of the next use found
       a non-empty mask and took the previous use's total as its base, so a
       use of 60 returned 1060. With all four slices early it returned the old
       total.
     - medium
     - Sum-valid bit per slot, set by the first admitted partial, cleared by
       reset and readout. The stored sum is 0 while it is clear.
     - bench run reuse
     - passed
   * - S2
     - A second early partial from one slice found its early bit set and was
       lost, so a later BEGIN to the slot never completed and blocked every
       result behind it.
     - medium
     - Failed bit per slot. After the current use is read out, partials to the
       slot are dropped and every BEGIN to it completes at once with 0, in
       error, until rst_n.
     - bench run reuse
     - passed
   * - S3
     - At LANES = 4 a begin that broke the reuse rule waited in S2 for a close
       that needed the end marker of the other pipe on its lane, which could
       not pass it, so both pipes stopped.
     - medium
     - Reuse wait moved to each pipe's skid buffer output, ahead of the lane
       arbiter, and extended to that pipe's end markers in S1 to S3.
     - bench run markers under make test-lanes (LANES = 4)
     - passed
   * - S4
     - Synchronous resets sampled the asynchronous fall of the reset
       synchronizer output as data, so the cmd_ready flop could miss it or go
       metastable and accept a command on the edge that cleared the logic
       behind it. apb_pready had the same fault.
     - high
     - Two plain flops after each reset synchronizer, every synchronous reset
       taken from the second, latencies and minimum lengths restated.
     - latency and handshake checks in bench runs reset_core and reset_both.
       Simulation does not model the metastability itself.
     - passed, latencies only
   * - S5
     - With an address accepted and its data held off, rst_n in mid-traffic
       cleared the master while the subordinate kept waiting, so each later
       result's data went to the address before its own.
     - medium
     - None in the logic. The Interface specification, section 6 requires
       rst_n to be asserted only together with the resets of the AXI4 write
       path and the pipes.
     - bench runs reset_core and reset_both, which follow the rule
     - passed
   * - S6
     - A BEGIN with address 0x1004 gave an 8-byte write with all strobes set,
       where AXI4 allows only byte lanes 4 to 7, and a subordinate following
       the strobes overwrote four bytes outside the result.
     - medium
     - Result addresses are 8-byte aligned, axi_awaddr[2:0] is always 0, and
       an unaligned BEGIN is flagged (error kind 1).
     - bench run directed
     - passed
   * - M1
     - Two pipes that began each other's unclosed slots crosswise waited at
       their skid-buffer outputs for ends that sat behind the other's begin,
       so both pipes stopped and the block hung.
     - high
     - A begin waits only while its slot is close-pending or its own end is in
       the lane. A begin that finds its ended bit set starts a skipped run,
       flagged as a double begin, whose end is kept in an ahead bit and loaded
       into the next use's row at the close.
     - both protocol models, bench run directed (crossed-reuse counterexample)
     - passed
   * - M2
     - A pipe two uses ahead of its slice's close sends a second early end
       that the one ahead bit cannot hold, and a later use mixes with the
       pipe's following use or waits for an end that never comes.
     - medium
     - The pipe is excluded from the slot in its slice until rst_n. The
       second early end raises a double end and sets an excluded bit, which
       the close loads into the pipe's ended bit at every later close, so the
       slot closes on the other pipes and each later begin of the pipe is
       skipped as a double begin.
     - slot protocol model misuse run, bench run directed
       (two_uses_ahead_excluded, which hung on the RTL before the fix)
     - passed
   * - M3
     - Read literally, the failed-slot rule dropped the partials that the use
       in flight still needed, so that use never completed and its BEGIN
       blocked the queue.
     - medium
     - A failing state that still admits partials whose slice bit is clear,
       and a failed state entered at that use's readout.
     - slot protocol model, bench run reuse
     - passed
