..
   ============================================================================
   015_mutant_proof.rst : proof that slice mutant 97 changes no port
   ============================================================================

===================================================
Run 015: proof that slice mutant 97 changes no port
===================================================

Slice mutant 97 survives every whole run of the slice. It holds s1_valid at
1 in the bank's read enable of lane 5 (rtl/oqa_lane.sv, line 128), so the
lane reads its bank in every cycle. The bench sees the lane only through the
slice's ports, and the design check refuses a monitor at the macro, so no
test can count the reads.

1  Proof
========

``make mutant-proof`` (run proof-1, 44 seconds) builds a miter of the frozen
lane and an edited copy, with the bank cut out of both: its read data becomes
an input of each copy, and its other pins become outputs. The original's
word is free in every cycle. The copy gets the same word after every edge at
which the original read, since both read the same slot there and their
banks, written alike, hold the same words; after any other edge it gets a
word of its own. The miter asserts at every step that every port of the lane
matches, that the bank's write port matches, and that each read of the
original is a read of the copy at the same slot. Both copies start from
cleared registers, the clock toggles at every step, and the proof runs on
the PDR engine with z3 for its traces, as the lane holds a 48-bit add.

=============  ==========================================  ========  ==============
Case           Copy                                        Expected  Result
=============  ==========================================  ========  ==============
mutant97       read enable held at 1, test_mode at 0       proof     PASS (18 s)
scan_capture   read enable held at 1, test_mode free       failure   FAIL at step 15
no_s1_read     reports do not read, close reads only       failure   FAIL at step 2
free_word      frozen lane, its own word after every edge  failure   FAIL at step 7
=============  ==========================================  ========  ==============

In function mode the mutant is therefore equivalent to the design at the
lane's ports, and so at the slice's, since the lane's inputs are left free.
The first failure shows where it is not: with test_mode at 1 the capture
gate passes every edge, and capture_count takes the word of a read that the
design does not make. A scan capture can see the mutant, and the bench, which
runs in function mode, cannot.

2  What stays open
==================

The mutant still counts as a survivor in the sign-off command's mutants
check, whose bars are met (19 of 20 control mutants killed, bar 14,
signoff-slice-6), and it stays in the pending list with this proof as its
reason. The proof covers the lane alone. That the copies' banks hold the
same words is argued from the matching write ports, and is not itself part
of the miter.
