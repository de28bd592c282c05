..
   ============================================================================
   001_trial_synthesis.rst : first full-size synthesis and the lane count
   ============================================================================

==================================
Run 001: trial synthesis and LANES
==================================

1  Run
======

Every level was synthesized at full size with LANES = 8, on the SS LVT and
RVT views with registers kept and same polarity (``make synth``). Each netlist
was then proved equal to its RTL (``make equiv``). The figures below come from
``build/LEVEL/synth/cell_counts.txt`` of that run.

=========  ======  ======  ===========  ==========  =============  ===========
Level      Cells   Flops   Clock gates  Estimate    Limit (cells)  Worst (ps)
=========  ======  ======  ===========  ==========  =============  ===========
oqa_slice  33,634  6,342   27           50,000      100,000        -39.2
oqa_merge  17,495  3,809   1            30,000      60,000         +15.9
oqa_top    3,072   1,053   0            30,000      60,000         -0.2
=========  ======  ======  ===========  ==========  =============  ===========

The worst slack is the synthesis tool's own estimate with wires charged by
fan-out. The slice's worst paths run from the skid-buffer entries through the
64-bit popcount into the lane's count register.

2  Lane count
=============

LANES is the one sizing parameter (3 to 8). The planned size is about 260,000
cells as placed, of which 200,000 are in the slices. At LANES = 8 the design
synthesizes to 4 x 33,634 + 17,495 + 3,072 = 155,103 cells, and placement
brings it to 4 x 36,844 + 18,928 + 8,834 = 175,138 instances, fill and taps
included (placement run place-7). LANES = 8 is the largest legal value and so
the nearest to the planned size, and it was kept. A trial at LANES = 4 gave
25,478 cells a slice.

Every level stays below its estimate. The slice is 33% under it, the merge
42% under it and the top's own logic a tenth of it. The estimates counted
logic that the design does not need: the lanes carry no wide multiplexing,
the merge's slot state is four 128-bit vectors and a 128-entry queue, and the
top holds only stations, the APB bridge and the register file. No level was
padded.

3  Equivalence
==============

Each synthesized netlist was proved equal to its RTL, with exit 0 from the
equivalence check (slice 15 s, merge 6 s, top 2 s). A copy of the merge
netlist with one AND2 turned into an OR2 failed the check with exit 1.
