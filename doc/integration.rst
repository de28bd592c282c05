===============================
Botein-OQA Integration Notes
===============================

1  Instances
============

The GPU carries six instances of ``oqa_top``, one per raster engine. Each is
one hardened block in ASAP7 that contains four instances of the hardened
slice ``oqa_slice`` and one of the hardened merge ``oqa_merge``. The top
module is instantiated with no parameter override (LANES = 8).

2  Clocks and resets
====================

The chip must provide the clocks and resets below. Their periods and
latencies are given in the Specification, sections 8 and 11.

=========  ===========================================================
Pin        Source
=========  ===========================================================
clk        core clock
pclk       APB clock, asynchronous to clk
rst_n      core reset, active low, asserted asynchronously
presetn    APB reset, active low, asserted asynchronously
test_mode  0 in the functional mode, 1 in scan shift
scan_en    0 in the functional mode, 1 in scan shift
=========  ===========================================================

The insertion delay from the clk pin to every flop and SRAM clock pin is
budgeted to match the neighbouring blocks (the Specification, section 8.3).
Both resets are synchronized inside the block, and the block needs no reset
sequencing between them.

rst_n must be asserted only together with the resets of the AXI4
interconnect on the block's write path and of the 32 pixel pipes, all
overlapping for at least the minimum length of rst_n. AXI4 write data carries
no ID, so a subordinate that kept an accepted write address across a reset of
this block alone would pair every later result with the address before its
own. presetn can be asserted alone at any time.

3  Pins, layers and power
=========================

Pipes 0 to 15 enter on the north edge and 16 to 31 on the south edge, in
pipe order from west to east. The command port, APB, clocks, resets and test
pins are on the west edge and the AXI4 write master on the east edge (the
Interface specification, section 2). North and south pins use M5 and M7, and
west and east pins M4 and M6. The block routes signals up to M7. M8 and M9
carry power only.

The block expects VDD and VSS bumps, each on a 40 um square grid and offset
from each other by half a pitch. Each bump must connect to the block's M9
straps over its whole pad footprint. The static IR drop of the block is
budgeted for this feed (the Specification, section 9).

4  Timing budgets
=================

The external delays at the top ports are those of the Interface
specification, section 2, measured from the mean clock arrival at the port
registers. Inside the block, each partition port has a budget of 0.45 ns
outside the partition, each way, on the same reference. Every top output is
driven by a flop, and every top port has a buffer beside its pin. Those of
the pipe and AXI ports stand in the rows between the die edge and their
partition.

5  Test
=======

The block has 24 scan chains on scan_in[23:0] and scan_out[23:0], assigned
as the Interface specification, section 3.1 gives. Chains run on one clock
each and invert, because the scan flop has QN only. Shift runs at 100 MHz on
both clock pins. In test_mode the reset pins bypass their synchronizers.

The 20 partition chains leave the top through one plain clk flop each, which
belongs to no chain, on scan_out[19:0]. Each of those chains is therefore one
bit longer at the pins than inside its partition, and the patterns must be
shifted for the lengths at the pins. The lengths are given in the
Specification, section 10.

6  Hand-off views
=================

The views to be handed over for every level (``oqa_top``, ``oqa_slice`` and
``oqa_merge``) and their present state are listed below.

=======  ====================================  ==================================
View     Content                               State
=======  ====================================  ==================================
GDS      layout of each level, the top merged  slice and merge from their final
         with its partitions and macros        stage (route-2); the top's final
                                               stage does not finish yet
LEF      abstract of each level                routed abstracts of the slice and
                                               the merge (route-2)
Liberty  timing model of each level, one file  routed slice and merge at the
         per corner                            slow, fast and typical corners,
                                               one corner a session (route-2)
netlist  Verilog netlist of each level         final netlists of the slice and
                                               merge, routed netlist of the top
SPEF     extracted parasitics of each level    slice and merge (route-2); the
                                               top's is not written yet
SDC      constraints of each level, func and   in the repository, one file per
         shift modes                           level with the mode selected
=======  ====================================  ==================================

``make views`` gathers these under ``build/views``. The H-tree script and the
flat timing reports at both corners go with the views. Flat timing across the
three levels, with each level's netlist and SPEF, is the reference for the
block's timing, because the Liberty view of the top treats its partitions as
given.

7  Status
=========

The block is not signed off. The slice and the merge are routed with no
router violation and meet setup and hold at SS and FF in the func mode, as the
stage check of run route-2 reads them with the final SPEF. The top
is routed with 10 router violations, and its final stage stops on the three
shorts among them, so no top SPEF or GDS exists yet. The open items, each with
its figure, stand in the project's pending list.
