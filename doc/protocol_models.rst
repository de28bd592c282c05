=====================================
Botein-OQA Slot Protocol Models
=====================================

1. Design
=========

The slot protocol of Botein-OQA is checked in two Murphi models before the
RTL of the lanes, tracker and merge is written. The models follow the
architecture plan (sections 3.1 to 3.3) and the data-flow rules that complete
it, including the reuse wait at the skid buffer output, the open and ended
bits per pipe and slot, and the sum-valid and failed bits of the merge.

``formal/slot_protocol.m`` treats the block as messages: reports from the
pipes, closed partials on the slice links, BEGIN commands and results. It runs
at the smallest size at which requests collide, which is two slots and two
slices of two pipes each. ``formal/lane_pipeline.m`` is a cycle model of one
slice in which two pipes share one lane (the LANES below 8 case), with the
tracker and the close read.

Both models are checked by Rumur. ``formal/run_models.sh`` generates each
verifier, compiles it with ``cc -O2 -mcx16`` and runs it with four threads
under a limit of 300 s. It fails on a missing tool, a counterexample, a run
that does not report ``No error found`` or a time-out. ``make model`` calls
it. Build output goes to ``build/formal/``.

2. Slot Protocol Model
======================

2.1 Contents
------------

The model holds the state below. Fields that are idle are undefined, so that
equal states compare equal and the state space stays small.

===================  =========================================================
Part                 State
===================  =========================================================
Pipe                 one-entry report channel per pipe
Slice row            ended bit per pipe, close-pending bit, live bit and
                     partial per slot
Slice link           one closed partial (slot and count)
Merge entry          slice mask, early set, sum-valid, health (healthy,
                     failing, failed), tainted bit, in-flight bit, stored sum
Command port         one BEGIN waiting for cmd_ready
Begin-order queue    two entries
===================  =========================================================

Every report of this model carries both markers, so one report is a whole use
of a pipe. A count carries a use tag and one report count per pipe. Tags are
kept relative to the last result written for the slot, so the use that the
merge collects is always tag 1 and later uses are tags 2 and 3. The merged
store is undefined whenever its sum-valid bit is clear, after power-up, rst_n
and each readout. Any read of an undefined value stops the checker, which is
stronger than starting the store from arbitrary contents.

The GPU starts either well-behaved or rogue. A well-behaved GPU opens use k+1
of a slot on a pipe only after result k has been written, and sends a BEGIN
only to a slot that is not in flight. A rogue GPU may run two uses of slot 0
ahead of the last result and send a BEGIN to slot 0 at any time, which is
enough to reach the early set and the failed state. rst_n may be asserted in
any state. It clears the block, the pipes and the write path together, as the
reset rules require.

2.2 Checks
----------

The properties below are checked in every reachable state or transition.

=========================  ===================================================
Property                   Check
=========================  ===================================================
Ownership                  an admitted partial has tag 1, and no report,
                           partial or row of a use outlives its result
Data, no mixing            every addition in a slice row or in the store
                           adds equal tags, and no report is counted twice
Data, exact result         an unflagged result has sum-valid set, tag 1 and
                           one count from every pipe, a flagged result that
                           is not failed holds tag 1 only
Stale store                no read of the store while sum-valid is clear
Order                      results leave in the order in which the GPU sent
                           its BEGINs
Deadlock, slice            no two pipes of one slice wait for closes that
                           need each other's next report
Deadlock, merge            the head of the queue completes once every pipe
                           has sent its use and no part of it is on the way
Unexpected message         a queue overflow is an error
=========================  ===================================================

Rumur's own deadlock check is off, since a quiescent state still has GPU
rules. The deadlock properties above are invariants, so that rst_n does not
satisfy them trivially.

2.3 Cuts
--------

The following is left out of the slot protocol model:

* only slot 0 can be abused by the rogue GPU. With both slots open to misuse
  the model fails at once on the crossed wait of section 5.1, and the space
  without that pattern ran past 300 s (more than 14.8 million states);
* begin and end markers in separate reports, plain reports and the marker
  errors (double begin, end without begin, double end), which the lane model
  covers in part;
* cycle timing in the merge: the readout's priority over admission, the
  merge forward and the address table port;
* the AXI write channels, the outstanding limit, error responses, predicate
  results, reserved ops and unaligned addresses;
* resets that reach the partitions at different cycles, and a reset of the
  block while the pipes keep running.

3. Lane and Tracker Model
=========================

3.1 Contents
------------

The cycle model is one clock rule whose parameters are the GPU's choices for
the cycle. Pipes 0 and 1 share lane 0 through the round-robin arbiter and send
a begin report and an end report per use. Pipe 2 stands for the other lanes of
the slice. It has its own bank, writes in the cycle in which its report is
taken, and sends one report with both markers per use, so that two slots can
fill their rows in one cycle. Every report counts 1, and sums are kept mod 4.

The lane stages and tables are modelled as follows.

===================  =========================================================
Stage or table       Model
===================  =========================================================
S0                   two-entry skid buffer per pipe, ready taken from the
                     fill count at the start of the cycle
Reuse wait           at the skid buffer output, ahead of the arbiter, while
                     the pipe's ended bit is set, the slot is pending, or an
                     end marker of the same pipe and slot is in S1, S2, S3
                     or a tracker update
Arbiter              round robin between pipes 0 and 1
S1, S2               registers, S2 starts the bank read
S3                   base 0 while the live bit is clear, else the forward on
                     a slot match with the previous cycle's S3, else the
                     read data, then the bank write and the tracker update
Bank                 a read returns the old contents on a same-cycle write
Tracker update       open and ended bits, pending set by the update that
                     fills the row, two updates per cycle (lanes 0 and 1)
Close read           round robin among pending slots, one read cycle from
                     both banks, S1, S2 and the arbiter held that cycle,
                     ended row, pending bit and live bits cleared
===================  =========================================================

3.2 Checks
----------

The properties below are asserted in every clock.

=============================  ===============================================
Property                       Check
=============================  ===============================================
Close value                    both banks are live, hold the oldest use of
                               the slot, and their sum equals the reports of
                               that use that passed the arbiter or lane 1
Closes exactly once            a full row never sets pending twice, and no
                               report outlives the close of its use
No mixing                      S3 and lane 1 never add to another use
No lost write                  no bank write to the slot of a close read in
                               the same cycle, and no marker lands on it
Markers                        no double begin, end without begin or double
                               end reaches the tracker from a well-formed GPU
Deadlock                       once every pipe has sent the end of the
                               oldest use of each slot it has touched, a close
                               follows within 16 cycles
=============================  ===============================================

The deadlock watchdog counts cycles in which every slot that the GPU has
touched owes a close and no close is read. It holds with any further GPU
traffic, because a begin can only wait for a slot that owes a close. A
``liveness`` property was tried first, but Rumur's proof of it had not ended
after 300 s at 3.6 million states.

3.3 Cuts
--------

The following is left out of the lane model:

* plain reports without a marker, and more than one use of a slot queued
  ahead of its oldest open use on one pipe;
* the other lanes in detail, since lane 1 is a single stage;
* back-pressure on the part link, the adder tree and the part port register,
  so the close engine reads in every cycle in which a slot is pending;
* GPU marker errors, which are never generated;
* rst_n, which the model takes only at the start.

4. Runs
=======

The committed models were run with ``bash formal/run_models.sh`` (Rumur
2025.02.02, four threads). The variants in the second table were copies of
the models in ``build/formal/`` with the one change named, run with the same
``rumur``, ``cc`` and 300 s limit. Counts at an error depend on the order in
which the threads explore, and the runner with both models took 2 min 12 s
of wall time.

The results of the committed models are given below.

====================  ============  ==============  ========  ====================
Model                 States        Rules fired     Time      Result
====================  ============  ==============  ========  ====================
slot_protocol.m       2,317,302     16,188,021      32 s      No error found
lane_pipeline.m       2,954,135     25,029,317      80 s      block hangs with
                                                              every end marker
                                                              sent (5.1)
====================  ============  ==============  ========  ====================

The results of the variants are given below.

========================  =====================================  ===========  =======  ===============================
Variant                   Change                                 States       Time     Result
========================  =====================================  ===========  =======  ===============================
slot, two rogue slots     rogue GPU may abuse both slots         4,650        0 s      pipes wait on each other (5.1)
slot, two rogue slots,    as above, and the GPU never sends a    > 14.8 M     300 s    time-out
no crossed wait           report that would complete the cycle
lane, one rogue pipe      pipe 1 never begins a slot ahead of    1,804,522    51 s     No error found
                          its oldest open use
slot, failed as worded    a failing slot drops every partial     434,999      6 s      head completes (5.2)
========================  =====================================  ===========  =======  ===============================

The lane model with pipe 1 kept to the rule is the full check of the lane's
data, forward, live bits, pending vector and close read, since the committed
model stops at the hang of section 5.1.

5. Findings
===========

5.1 Crossed Reuse Hangs the Pipes (Open)
----------------------------------------

Both models find that a GPU that breaks the reuse rule on two slots in crossed
order stops two pipes of a slice for good. The shortest sequence, from the
slot protocol model with two rogue slots, is:

1. pipe 1 reports slot B with both markers, so its ended bit for B is set;
2. pipe 0 reports slot A with both markers, so its ended bit for A is set;
3. pipe 1 begins B again before B has closed and waits at its skid buffer
   output, since B needs pipe 0's end;
4. pipe 0 begins A again and waits, since A needs pipe 1's end.

Pipe 0's end of B lies behind its waiting begin of A, and pipe 1's end of A
behind its begin of B. Neither slot closes, both pipes keep pipe_ready low,
and every query on A or B blocks the head of the result queue. The lane model
reaches the same state on the shared lane after 16 cycles in which every end
marker has been sent. The plan (section 3.3) requires that a use that breaks
the reuse rule never hangs the block, so the reuse wait as specified does not
meet it. The wait is never taken by a GPU that keeps the rule, because a
result is only written after every slice has read the slot.

The fix proposed is that the reuse wait holds only for conditions that the
block clears by itself: the slot is pending, or an end marker of the same pipe
and slot is in S1 to S3 or the tracker update. A begin that finds its pipe's
ended bit set while the slot is not pending does not wait. It is flagged as a
reuse error, the pipe's reports for that slot are dropped up to and including
its end marker, and that end is kept in an ended-ahead bit per pipe and slot
that is loaded into the ended row at the slot's next close. The partial of
that next use then carries an error bit to the merge, which flags its result.
The other choice is to state that such a GPU can stop its pipes until rst_n
and to drop the promise from the plan. Neither has been modelled. Until the
rule is settled, ``make model`` fails on ``lane_pipeline.m`` and the directed
test ``murphi_cross_wait`` is expected to fail.

5.2 Failed Slot Drops the Use in Flight (Settled in the Model)
--------------------------------------------------------------

The data-flow rules say that a failed slot drops its partials and that the use
in flight when it failed still completes normally. Taken literally, the first
part drops the partials that the second part needs. With the model changed to
drop every partial once the slot fails, it found this sequence: slice 0 closes
uses 1, 2 and 3 of slot 0 while the other slice has not yet closed use 1. Use
2 is an early partial and use 3 fails the slot. The other slice's partial of
use 1 is then dropped, use 1 never completes, and the BEGIN of slot 0 blocks
the queue for good.

The model therefore gives the slot three states. A failing slot admits a
partial whose slice bit is clear, since it belongs to the use in flight, and
drops the others. Its readout writes the sum of that use and moves the slot to
failed, and from then on every partial is dropped and every BEGIN completes
at once with 0. The specification must state this, and the merge needs a
second bit per slot to hold it.

5.3 Other Decisions
-------------------

The models settle the following points, which the specification should state:

* a use completed with early bits loaded into its mask is flagged at its
  readout, which needs a tainted bit per slot in the merge;
* the readout of a failed slot ignores its mask and early set;
* the lane forward compares only with the S3 of the previous cycle, so a
  bubble in S3 turns the forward off and the bank read is used;
* the close read holds S1, S2 and the arbiter of every lane for its cycle,
  not S2 alone;
* the close engine picks from pending flops, which the tracker update sets
  one cycle after the end marker's bank write;
* pipe_ready is taken from the skid buffer fill at the start of the cycle,
  so a full buffer that drains in a cycle still refuses in that cycle.

6. Bug Insertion
================

Each model was seen to fail on a deliberate bug, made in a copy in
``build/formal/`` and run as in section 4. The runner itself was seen to fail
when ``rumur`` was missing from the path.

The results are given below.

==========================  ==========================================  ===========  =======  ==========================================
Copy of                     Change                                      States       Time     Reported
==========================  ==========================================  ===========  =======  ==========================================
slot_protocol.m             merge adds to the store while the mask      364,024      5 s      read of undefined value in the store
                            is not empty, without the sum-valid bit
lane, one rogue pipe        reuse wait removed                          28           0 s      lane 1 adds to another use
lane, one rogue pipe        reuse wait moved into S2, where it holds    1,064,122    17 s     block hangs with every end marker sent
                            S1 and the arbiter
==========================  ==========================================  ===========  =======  ==========================================

7. Directed Tests
=================

Each counterexample is kept as a sequence file for the directed run of the
testbench. The files use the testbench's sequence format.

==============================  =====================================================  ==============
File                            Sequence                                               Found by
==============================  =====================================================  ==============
murphi_cross_wait.txt           crossed reuse of slots 5 and 9 on pipes 0 and 1,       5.1, open
                                both results must still be written
murphi_failed_inflight.txt      three uses of slot 5 in slice 0 before slices 1 to 3   5.2
                                close use 1, then use 1 gives 32 and the next BEGIN 0
murphi_sum_valid.txt            early partial of slice 0, then use 2 from slices 1     section 6
                                to 3 gives 24, not 152
murphi_shared_lane_wait.txt     at LANES = 4, pipe 0 ends and begins slot 5 while      section 6
                                pipe 4 has not ended it, result 34
==============================  =====================================================  ==============
