===============================
Botein-OQA Integration Notes
===============================

1  Instances
============

The GPU carries six instances of ``oqa_top``, one per raster engine. Each is
one hardened block in ASAP7 that contains four instances of the hardened
slice ``oqa_slice`` and one of the hardened merge ``oqa_merge``. The top
module is instantiated with no parameter override (LANES = 8).

Every instance has the same pins, on the edges listed below. The counts and
layers are read from the top's LEF view of run route-30. An instance mirrored
about the x axis swaps its north and south edges.

=====  ======================================  =====  ======  ==========================
Edge   Interface                               Pins   Layers  Connects to
=====  ======================================  =====  ======  ==========================
north  pipe reports, pipes 0 to 15             1,200  M5, M7  pixel pipes 0 to 15
south  pipe reports, pipes 16 to 31            1,200  M5, M7  pixel pipes 16 to 31
west   command (``cmd_*``)                     59     M4      query command source
west   APB (``apb_*``)                         81     M4      register bus
west   clk, pclk, rst_n, presetn               4      M4      clock and reset tree
west   scan_en, test_mode, scan_in, scan_out   50     M4      test controller
east   AXI4 write master (``axi_*``)           162    M4      AXI4 interconnect
=====  ======================================  =====  ======  ==========================

Pipes enter their edge in pipe order from west to east. Every pipe and AXI4
pin stands straight across the die edge from the partition pin that it
reaches, and clk stands at the middle of the band on the west edge (the
Specification, section 7.2).

2  Clocks and resets
====================

2.1  Clock and reset pins
-------------------------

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

2.2  Insertion delay
--------------------

The insertion delay from the clk pin to every flop and SRAM clock pin is
budgeted to match the neighbouring ROP and L2 blocks (the Specification,
section 8.3). Their clock trees must be built to the arrivals below. The
block's port budgets count from the mean clock arrival at its port
registers, so a neighbour whose registers are clocked later than that mean
takes the difference from the block's input budget and gives it to the
output budget.

The insertion and skew below come from flat timing of the slice's route-38,
the merge's route-37 and the top's eco-5 (run flat-13). The mean register
clock arrivals were computed on the top's route-30 with release 1.1's
partition views by the sign-off constraints' own mean (mean_clock_arrival),
with the final SPEF, one corner a session, and were not computed again for
release 1.2.

======  ============  ============  =========  ====================  ====================
Corner  Insertion     Insertion     Skew (ps)  Mean register         Mean pclk register
        minimum (ps)  maximum (ps)             arrival, clk (ps)     arrival (ps)
======  ============  ============  =========  ====================  ====================
SS      495.2         539.5         44.3       484.4                 128.7
TT      not run       not run       not run    362.6                 92.6
FF      300.8         345.6         44.8       293.1                 72.2
======  ============  ============  =========  ====================  ====================

The limit is 640 ps of insertion and 120 ps of skew across both levels.

2.3  Resets
-----------

Both resets are synchronized inside the block. rst_n must be asserted only
together with the resets of the AXI4 interconnect on the block's write path
and of the 32 pixel pipes, all overlapping for at least the minimum length of
rst_n. AXI4 write data carries no ID, so a subordinate that kept an accepted
write address across a reset of this block alone would pair every later
result with the address before its own. presetn can be asserted alone at any
time. The rules are listed below, from the Specification, section 11.2, and
the Interface specification, section 8.

=======  ===================  ==============================  ================================
Reset    Asserted with        Minimum length                  First access after release
=======  ===================  ==============================  ================================
rst_n    AXI4 interconnect    16 clk cycles and 4 pclk        cmd_ready rises at clk edge 7,
         reset and the pipe   cycles, whichever is longer     pipe_ready and axi_bready at
         resets, overlapping  (20 ns at the nominal clocks)   edge 8. A command or report in
                                                              the first cycle after its ready
                                                              rises is accepted. An APB access
                                                              set up in the first pclk cycle
                                                              after rst_n rises alone ends
                                                              with apb_pslverr 1. With both
                                                              resets released together, it
                                                              waits with apb_pready 0 until
                                                              the bridge runs, and then
                                                              completes normally at the
                                                              nominal clocks.
presetn  alone or with rst_n  4 pclk cycles                   apb_pready stays 0 until the
                                                              pclk side is released, and the
                                                              bridge runs from pclk edge 5.
=======  ===================  ==============================  ================================

An APB access that overlaps a core reset ends with apb_pslverr 1 and
apb_prdata 0. One whose access phase starts while the pclk side sees the core
in reset ends three pclk cycles after its setup, the setup cycle included, and
one already waiting has apb_pready high at the third pclk edge after cmd_ready
falls, or the fourth when the fall lies in the setup window of the first. Accesses complete normally once the window of the Interface
specification, section 8, has closed, about 21 ns after rst_n rises at the
nominal clocks.

3  Commands, results and registers
==================================

The command source and the AXI4 interconnect must meet the rules below. The
full behaviour is given in the Interface specification, sections 5 and 6.

==============================  ================================================
Rule                            Value
==============================  ================================================
result address                  ``cmd_addr`` 8-byte aligned. An unaligned
                                address is accepted, flagged as error kind 1
                                and written with bits [2:0] cleared.
write form                      one beat of 8 bytes, INCR, all strobes, ID from
                                CONFIG.awid. Responses of two IDs may return in
                                any order, and each is paired with the oldest
                                outstanding write of its BID.
outstanding writes              at most 8, from AW handshake to B handshake
write response                  ``axi_bready`` is 1 whenever the block is out of
                                reset. A response other than OKAY raises error
                                kind 4 with the slot, and the write is not
                                repeated.
write attributes                awcache, awprot, awqos and awid from CONFIG,
                                changed only while ACTIVITY reads 0. A command
                                in the command path, and a result between its
                                readout and its AW handshake, count in neither
                                field, so such a result can still be sent with
                                the CONFIG before the change.
slots in flight                 at most 128. A BEGIN to a slot in flight waits
                                at the head of the command path, and
                                ``cmd_ready`` falls after up to three more
                                commands.
==============================  ================================================

The register map is given in the Interface specification, section 7. The
registers take 12-bit byte offsets, so each instance needs a 4 KB window on
the APB. While neither reset is asserted, an access takes at least two pclk
cycles plus the crossing into clk and back, and ends within 7 pclk cycles plus
7 clk cycles, the setup cycle included. At the nominal clocks that is within
8 pclk cycles, the setup cycle included, and the design takes at most 7.

From release 1.1 the block has one level interrupt, ``apb_irq``, for its
error flags. It is high while an error kind is flagged in ERR_STATUS and
enabled in IRQ_ENABLE (0x014), and it is driven from a flop on pclk, so it
can go straight to an interrupt controller on pclk. IRQ_ENABLE resets to 0,
so the block raises no interrupt until software enables a kind. The pin
follows the flags after one clk cycle and two to three pclk cycles, and a
handler that clears the flags it has handled by a W1C write sees the pin
fall within that time (the Interface specification, section 7.4). During
presetn alone the pin is 0, and it rises again after the release if an
enabled flag is still set. At release 1.0 the pin did not exist and reads
of 0x014 returned 0; nothing else at the ports changed.

4  Pins, layers and power
=========================

North and south pins use M5 and M7, and west and east pins M4. The block
routes signals up to M7. M8 and M9 carry power only.

The APB pins stand on the west edge from y = 121.836 um (``apb_pwdata[31]``)
to 132.588 um, 0.096 um apart. ``apb_irq``, added at release 1.1, is the
last of them: on M4 at x = 0, y = 132.588 um (0.084 x 0.024 um), the next
place above ``apb_pready`` (run eco-3). The ECO moved no other pin. In the
top's Liberty views it has one arc, a rising edge from pclk, and its output
budget is that of the other APB outputs, 2.5 ns.

The block expects VDD and VSS bumps, each on a 40 um square grid and offset
from each other by half a pitch. Each bump must connect to the block's M9
straps over its whole pad footprint (16 um). The drop check of the top takes
its feed points from the routed die, written by ``make power-sources``: 77
VDD and 70 VSS bumps on route-30 (as on route-25). A chip bump map that differs from this
pattern needs the top's drop run again.

The static IR drop limit of 2% per rail is shared between the levels, since
their drops add (the Specification, section 9). The shares and the measured
drops are given below. The sign-off checks take each SRAM at its own power
in the workload, and the drop3 runs and ``make top-drop`` take every SRAM at
3 mW more than that (section 6.5).

=========  =====  ===========================================================================================================  ========================
Level      Share  Measured                                                                                                     Run
=========  =====  ===========================================================================================================  ========================
oqa_top    1.7%   0.934% VDD, 1.085% VSS by the sign-off check                                                                 record-top-5
oqa_top    1.7%   0.432% VDD, 0.281% VSS with the partition straps in 4 um pieces and 3 mW more on every SRAM (make top-drop)  drop-9
oqa_slice  0.3%   0.162% VDD, 0.156% VSS, the same with 3 mW more on every bank                                                signoff-slice-10, drop3-3
oqa_merge  0.3%   0.161% VDD, 0.157% VSS, the same with 3 mW more on the store                                                 signoff-merge-12, drop3-2
=========  =====  ===========================================================================================================  ========================

The sign-off check of the top feeds each partition strap at one node at its
middle. At release 1.1's power it read 2.10% and 2.44% (signoff-top-7), a
tool item; at release 1.2's power it passes. The partition's own check feeds
each of its straps over the whole length, and the top's own analysis, with
the straps in pieces, feeds them next to each via stack. Neither counts the
drop along a strap between a row and its nearest stack, which is at most
0.17 mV in the slice by hand (run record 014). A slice whose clock legs or
power grow needs its drop run again.

5  Timing budgets
=================

The external delays at the top ports are those of the Interface
specification, section 2, measured from the mean clock arrival at the port
registers. Every top output is driven by a flop, and every top port has a
buffer beside its pin. Those of the pipe and AXI ports stand in the rows
between the die edge and their partition.

6  Partitions
=============

6.1  Pins
---------

The partition pins are listed below by interface and side, in each
partition's own orientation, from the LEF views of the slice's route-29 and
the merge's route-25, which the top of route-30 was built with. The southern slices are placed
mirrored about the x axis, so their outer edge faces the die's south edge.

=========  ======  =========================================  =====  =====  ======
Partition  Edge    Interface                                  In     Out    Layers
=========  ======  =========================================  =====  =====  ======
oqa_slice  north   pipe links of its 8 pipes (outer edge)     592    8      M3, M5
oqa_slice  south   part link to the merge                     1      59     M5
oqa_slice  south   err_valid, err_pipe, err_slot              0      33     M5
oqa_slice  south   clk, rst_n                                 2      0      M5
oqa_slice  south   scan_en, test_mode, scan_in, scan_out      6      4      M5
oqa_merge  west    part links of the four slices              236    4      M4
oqa_merge  west    cmd link                                   58     1      M4
oqa_merge  west    cfg_* from and sts_* to the register file  15     53     M4
oqa_merge  west    clk, rst_n                                 2      0      M4
oqa_merge  west    scan_en, test_mode, scan_in, scan_out      6      4      M4
oqa_merge  east    AXI4 write master                          9      153    M4
=========  ======  =========================================  =====  =====  ======

6.2  Port budgets
-----------------

Every partition port is a flop inside its partition and faces one top
station across the band. The budget of each port is set in the partition's
constraints as follows.

======================  =====================  =========================================
Item                    Value                  Reason
======================  =====================  =========================================
outside the partition   450 ps each way, from  leaves 740.7 - 450 - 22 = 268.7 ps inside
                        the mean clock         for the path to or from the port flop
                        arrival at the         (the Specification, section 6.3), and the
                        partition's port       top's station path keeps 450 ps with its
                        registers              flop
minimum delay           0 ps                   no delay is counted outside the
                                               partition for hold
slice pipe inputs,      -20 ps                 these come from the die pins through one
minimum                                        port buffer and read -12.9 ps of hold at
                                               FF without it (run 009)
input driver            BUFx4_ASAP7_75t_L      stands for the repeater in the band; left
                                               out of the Liberty views, whose arcs would
                                               otherwise carry its delay
output load             5 fF                   a station flop input and about 25 um of
                                               band wire
SRAM derate             10% each way           the SRAM models have a typical view only
======================  =====================  =========================================

Every figure holds in the func mode. In the shift mode the same delays apply
against the 10 ns shift period.

6.3  Clock latency
------------------

Both partitions are built to one latency window at SS, 270 to 320 ps from the
clock pin to every flop and SRAM clock pin, with every port register within
25 ps of their mean. The latency measured on each routed partition and the
largest offset of a port register from the mean are given below.

=========  ======================  =====================  =====================
Partition  Latency at SS           Port register offset   Run
=========  ======================  =====================  =====================
oqa_slice  271.4 to 314.1 ps       12.8 ps                route-38
oqa_merge  285.0 to 306.0 ps       9.7 ps                 route-37
=========  ======================  =====================  =====================

Each bank's clock pins lead the S2 and S3 flops of its lane by 2.7 to
16.7 ps in the slice (route-38) and by 8.9 to 16.8 ps in the merge
(route-37) at SS, within the 0 to 20 ps of the Specification, section 8.2. Since release 1.2 each port of a bank has a clock leg of its own
behind its clock gate (the Specification, section 14.1), and both ports are
held to the window. At TT they lead by 3.1 to 21.6 ps in the slice and 9.2 to
16.0 ps in the merge; the window is held at SS, and the slice's banks 2 and 3
reach 20.3 and 21.6 ps at TT.

The top reads the window from the clock-tree arcs of both partitions'
Liberty views, 242.4 to 308.7 ps at SS and 147.0 to 194.2 ps at FF, and pads
its local trees below the taps toward the middle, 275.5 ps at SS and
170.6 ps at FF (the tree step of the top's route-29, which route-30 keeps). Each partition tap is one leg of
the H-tree, whose construction is given in the Specification, section 8.2.

6.4  Supply pins and straps
---------------------------

The supply pins of each partition are its M5 straps, which run vertically
over the whole core height. The top's grid stacks down onto them from M8.
Over each partition its M8 mesh gives way to pairs of 1.0 um straps on a
4.4 um pitch, with one pair astride the partition's centre line (route-30).
The straps in the LEF views that the top of route-30 read are given below.

=========  ========  ========  =====  =========  ===========  =================
Partition  VDD pins  VSS pins  Layer  Width      Pitch        First strap (x)
=========  ========  ========  =====  =========  ===========  =================
oqa_slice  63        63        M5     0.12 um    2.40 um      VSS 3.06, VDD 4.26
oqa_merge  19        20        M5     0.12 um    2.40 um      VSS 2.94, VDD 4.14
=========  ========  ========  =====  =========  ===========  =================

Power and ground straps stand 1.20 um apart, and every clock buffer stands
between a pair of them. In the slice no two clock buffers share a strap's via
stack on one rail (the Specification, section 9).

6.5  Power
----------

Power at TT from the sign-off runs named is given below, for the sustained
workload of the testbench (every pipe offering a report each cycle, the
whole run), for its idle window (the clock running, no report offered and no
query open) and for the run with the most slot changes. Each SRAM is counted
at its Liberty power, and the merge's address table at its Liberty power
plus 3 mW. The top's figures hold its five partitions at their own figures of
the same kind.
=========  =============  ===========  ============  =========  ==========  ========================
Level      Workload (mW)  Macros (mW)  Leakage (mW)  Idle (mW)  Reuse (mW)  Runs
=========  =============  ===========  ============  =========  ==========  ========================
oqa_slice  38.1           25.4         1.10          8.01       9.16        signoff-slice-10, power-3
oqa_merge  5.90           3.27         0.27          5.89       6.46        signoff-merge-12, power-3
oqa_top    162.1          158.2        0.01          40.9       46.1        record-top-5, power-3
=========  =============  ===========  ============  =========  ==========  ========================

Release 1.1 drew 85.6, 20.9 and 367 mW in the workload. Every macro clock pin
now passes a clock gate opened only by an access, a bank is read only where
the S3 forward does not supply the word, and the registers that hold sit
behind gates (the Specification, section 14). The saving depends on the
traffic. A bank's read port is clocked once for each run of reports on one
slot in a lane, and its write port once for each report that is not skipped,
so a lane that changes slot at every report draws about 7.3 mW in its bank,
as at release 1.1, and one that stays on a slot about 3.6 mW. The workload
keeps each pipe on one slot for 2,000 reports, and each bank draws 3.18 mW
of its own in it. Between queries and with no reports the block draws its
idle figure.

The drop of each level is judged with every SRAM at no less than the 3 mW
that the specification assumes at full rate. Each bank's own figure in the
workload, 3.18 mW, stays above it. The merge's store works only at closes
and readout (0.27 mW of its own), so the drop analyses of section 4 were run
with 3 mW added to every SRAM's own figure: each partition by the sign-off
command's power and drop checks under an added ``power.macro_mw`` (``make
drop3``), and the top by ``make top-drop`` with those partition powers.

7  Test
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

8  Hand-off views
=================

8.1  Contents
-------------

``make views`` gathers the views of every level under build/views/LEVEL. It
runs the layout first for any level whose final GDS, netlist or SPEF is
missing, and uses the present results otherwise. The files are listed below.

======================================  =================================================
File                                    Content
======================================  =================================================
LEVEL.gds                               final layout. The top's holds the four slices
                                        and the merge. The SRAM cells are empty, because
                                        the kit has no SRAM layout.
LEVEL.lef                               abstract. The partitions' are the ones the top
                                        read, and the top's is written from its final
                                        database.
LEVEL_slow.lib, LEVEL_typical.lib,      timing model at SS (0.63 V, 100 C), TT (0.70 V,
LEVEL_fast.lib                          25 C) and FF (0.77 V, 0 C), each written in a
                                        run with that corner alone loaded, from
                                        the constraints without set_driving_cell
LEVEL.v                                 final netlist
LEVEL_slow.spef, LEVEL_typical.spef,    extracted parasitics. The kit has one set of RC
LEVEL_fast.spef                         rules, so the three files are equal copies of
                                        the final extraction.
LEVEL_func.sdc, LEVEL_shift.sdc         constraints of each mode, read after the final
                                        SPEF as sign-off reads them, with the reference
                                        pins of the port budgets resolved
SHA256SUMS                              checksums of every file above
checks/check_views.txt                  result of the view check (section 8.2)
======================================  =================================================

The partitions' LEF and Liberty are copied from their results and never
written again by ``make views``, so that they stay the abstracts that the top
was built and timed with. The top's views are written afresh from its final
database. Flat timing across the three levels, with each level's netlist and
SPEF, is the reference for the block's timing, since the top's Liberty view
treats its partitions as given.

8.2  View check
---------------

``make views`` ends with a check of the views against the top's own inputs,
and fails when one item fails. Its items are listed below.

============================  ==================================================
Item                          Method
============================  ==================================================
top GDS holds the partitions  The top's GDS is opened with KLayout. It must hold
                              four instances of the slice and one of the merge,
                              and each of those cells is compared cell by cell
                              with the partition's own GDS (layout diff, every
                              shape and instance). A layer that only one side
                              declares passes only where the compared cells
                              carry no shape on it. The top's GDS merge log must
                              name each partition's GDS.
partition LEF                 The partition masters in the top's final database
                              and the partitions' LEF views read back into an
                              empty database are written out as sorted text
                              (size, class, every pin with its direction and
                              shapes, obstructions) and must be equal. Only
                              supply pins keep their use, because the top's clock
                              tree marks a partition's clock pin as a clock pin.
partition Liberty             Each view must equal the file in the partition's
                              results. Every stage log of the top's run must show
                              that stage reading it (SS and FF), and the file
                              must be older than the top's first database. The
                              clock-tree arcs of both partitions must give the
                              window that the top's tree step printed, at SS and
                              at FF.
one corner a run              Each view's log must show Liberty read for its own
                              corner only, its nominal voltage must match the
                              corner, and the log must show the set_driving_cell
                              lines left out of the constraints that it read.
SPEF and SDC                  The SPEF of every corner must equal the final
                              extraction, and each mode's SDC must carry its clk
                              period (740.7 ps in func, 10 ns in shift).
============================  ==================================================

The TT Liberty views of the partitions are not read by the top's timing,
which runs at SS and FF. They are checked for equality with the partitions'
results and for their date only.

On the present results (the slice's route-38, the merge's route-37 and the
top's ECO stage eco-5) the check passes all 82 items (run views-4). Since release 1.2 the top's run reads release 1.1's partition
views, which ``flow/oqa_top/views_1_1`` holds, so the check holds that every
stage of the top's run read those views, unpacked unchanged before the run,
while each hand-off Liberty view is the partition's own. The partitions' LEF
views equal release 1.1's line for line but for the first, a comment that
names their writer, and their Liberty views differ from
them, as the new netlists do. Release 1.1's clock-tree arcs give the window
that the top's tree step read, 242.4 to 308.7 ps at SS and 147.0 to 194.2 ps
at FF.

9  Status and open items
========================

All three levels are signed off at release 1.2 (run release-5, a clean
checkout of commit 14e5f27): the slice on route-34, the merge on route-32
and the top, whose layout is release 1.1's ECO layout (eco-4, equal to
eco-3), judged with the new partitions' views. Since then the AXI4 write
master pairs each write response with the oldest outstanding write of its
BID (the Interface specification, section 6), and the merge is laid out
again with release 1.1's outline and pins (route-37). On that build every
level passes sign-off again (signoff-slice-9, signoff-merge-12 and
record-top-4), and flat timing gives the memories the partitions' derate
(flat-12). The clock ECO then sized the slice's two earliest tree leaves, so
that its tree lies inside the partition window (route-38), and the slice and
the top pass sign-off again on that build (signoff-slice-10 and
record-top-5; flat-13). The top's drop check, a tool
item at release 1.1, passes at the lower power of release 1.2 (0.934% and
1.085%), and the project's own analysis with 3 mW more on every SRAM reads
0.432% VDD and 0.281% VSS (drop-9). Release 1.1 and 1.0 and their verdicts
are described in the Release notes.

The following were not checked, or rest on models that limit them.

* The SRAM macros have a typical Liberty view only. Every timing figure
  through an SRAM at SS or FF rests on that view with a 10% derate each way,
  in the partitions and in flat timing alike, and is an estimate.
* The SRAM macros have no layout, so their cells in every GDS are empty and
  the chip must add the real macros. SRAM power comes from the same typical
  view.
* The top's Liberty view leaves out the path exceptions written with -to or
  -through, which are the bounds and hold exceptions between clk and pclk and
  from the reset pins. The view is therefore stricter than the constraints on
  those paths.
* The SPEF of every corner comes from one extraction, since the kit has one
  set of RC rules.
* The views were not read into a chip-level flow, and the top's LEF and
  Liberty were not timed against the flat reference.
* The items of the project's pending list stay open: the surviving mutants
  of the merge and of the top's draw, the placement estimates of slack and
  the slice's stage check of setup, which sign-off reads as met.
* A response whose BID matches no outstanding write is paired with the
  oldest outstanding write, and no bench run drives one.
* The top's local trees were padded to release 1.1's window, and flat
  timing holds insertion, skew and every cross-partition path with the new
  partitions (flat-13).
* A clock gate's enable stuck at 1 costs only power; neither the bench nor
  the power proofs can see it.
* The flow reads the synthesis constraints, which hold scan_en at 0, so its
  own timer computes no slew on a scan-enable tree. The top repairs its tree
  once more with scan_en free; the partitions do not, and their trees were
  judged only by sign-off's electrical check, which they pass.
* The slice's VDD drop lies 0.002 points under its 0.3% share
  (signoff-slice-6).
