==========================
Botein-OQA Specification
==========================

1  Design
=========

Botein-OQA accumulates occlusion and sample-count query results for one
raster engine of a desktop GPU, which carries six instances. Thirty-two pixel
pipes finish their work out of order and send quad coverage reports, each with
a 7-bit query slot, a 64-bit sample coverage mask (a 2x2 quad at up to 16
samples) and a 2-bit begin/end marker. The block counts the set bits of every
mask into a partial count per pipe and slot. A slice closes a slot once all
eight of its pipes have delivered their end marker, the merge partition sums
the four slice partials, and one 64-bit result per query is written over an
AXI4 write port, in the order in which the queries were begun on the command
port.

The block is built in ASAP7 for a core clock of 1.35 GHz, from about 260,000
cells and 34 SRAM macros at the planned size. Timing targets hold at the SS
corner (0.63 V, 100 C) with 5% OCV, and hold is also checked at FF. Ports,
registers and the outcome of every meeting of requests are given in the
Interface specification.

2  Levels, units and memories
=============================

2.1  Levels
-----------

The design has three levels. The slice is hardened once and placed four
times. The cell limit of each level is twice its estimate, because synthesis
settings alone move the count by half.

=========  ====================  ==========================================  ======  =======
Level      Instances             Units                                       Cells   Limit
=========  ====================  ==========================================  ======  =======
oqa_top    1                     stations, command input, APB bridge and     30,000  60,000
                                 register file, reset synchronizers, clock
                                 root and H-tree
oqa_slice  u_slice0 to u_slice3  LANES lanes, marker tracker, close engine   50,000  100,000
oqa_merge  u_merge               partial arbiter, merge accumulator,         30,000  60,000
                                 command unit, begin-order queue, AXI4
                                 write master
=========  ====================  ==========================================  ======  =======

The sizing parameter LANES (3 to 8, planned 8) sets the lanes of each slice.
With fewer than eight lanes, pipe p uses lane p mod LANES through a
round-robin arbiter, and the lane's bank holds the sum over its pipes. The
other sizes are fixed: 4 slices of 8 pipes, 128 slots, 48-bit result
addresses.

2.2  Memories
-------------

The SRAM macros are listed below, 4 x LANES + 2 in all (34 at the planned
size). Each sits behind a wrapper that ties its clock pins to the level's
clock and its write mask to all ones.

====================  ====================  ==============  =======  ======================
Wrapper               Macro                 Size (um)       Count    Use
====================  ====================  ==============  =======  ======================
oqa_ram_1r1w_128x64   fakeregfile_128x64    8.36 x 33.6     4 x      lane banks
                                                            LANES
oqa_ram_1r1w_128x64   fakeregfile_128x64    8.36 x 33.6     1        merged-count store
oqa_ram_1p_128x64     fakeram7_128x64       16.72 x 21.6    1        address table
====================  ====================  ==============  =======  ======================

A read of the 1R1W macro returns its data 218 ps after the clock at SS and
holds it until the next read. A read and a write of one address at one edge
return the old contents. The kit ships no usable behavioural model of either
macro, so the project has its own with the LEF's pin names, starting from
random contents. Other kit cells sit behind wrappers as well: oqa_clock_gate
(ICGx1, test enable on test_mode), oqa_sync (two plain flops) and
oqa_reset_sync (two flops with asynchronous reset and a test_mode bypass).

2.3  Slot state in flops
------------------------

Slot state that reset must clear is kept in flops, so that no SRAM needs
initialization. The state is listed below.

=================  ==========  ===============  ===================================
State              Level       Flops            Meaning
=================  ==========  ===============  ===================================
live               slice       128 x LANES      lane entry written in this use
open               slice       128 x 8          pipe's use begun and not ended
ended              slice       128 x 8          pipe's end recorded
ahead              slice       128 x 8          pipe's end of the next use, kept
                                                until the close
excluded           slice       128 x 8          pipe left out of the slot until
                                                rst_n (section 3.4)
skip               slice       128 x 8          pipe's reports not counted up to
                                                its next end
pending            slice       128              slot waits for its close
slice mask         merge       128 x 4          slice partial admitted
sum-valid          merge       128              stored sum belongs to this use
early set          merge       128 x 4          partial of the next use dropped
early loaded       merge       128              use began with early slices
failed             merge       128              slot failing or failed
failed loaded      merge       128              last readout made the slot failed
in flight          merge       128              BEGIN past the command head, not
                                                read out
=================  ==========  ===============  ===================================

3  Slice
========

3.1  Lane pipeline
------------------

Each lane is a four-stage pipeline that accepts one report per cycle. Its
stages are listed below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S0     two-entry skid buffer per pipe with a registered ready (pipe_ready),
       then the reuse wait and, below eight lanes, the lane arbiter
S1     popcount of the mask (0 to 64), slot and marker registered
S2     bank read at the slot, slot compare with S3
S3     base select, base plus count written to the bank and kept as the
       forward value, end marker passed to the tracker
=====  ======================================================================

A lane reads its bank only in S2, for the report held in S1, and in the cycle
of a close read (section 3.5). Every report that enters S1 reads its lane's
bank once, a skipped report included, and every close reads each bank of its
slice once. The read enable is low in all other cycles.

3.2  Live bits and forward
--------------------------

Each lane keeps a live bit per slot. Reset and the slot's close read clear
it, and the lane's first write to the slot in a use sets it. Where the close
read and a write of the slot fall in one cycle, the clear wins. S3 takes as
its base 0 while the live bit is clear, else the previous S3 result when the
slot matches, else the read data. The bank is therefore never read before it
has been written in the current use, and pipes that share a lane add into one
entry without erasing each other.

The forward covers a read made in the same cycle as the previous write to
that slot, which the macro answers with the old contents. A read one or more
cycles after a write sees the new contents.

3.3  Reuse wait
---------------

A report with a begin marker waits at its pipe's skid buffer output, ahead of
the lane arbiter, while the slot is pending or while an end marker of the
same pipe and slot is in S1, S2, S3 or the tracker update. Both conditions
clear without any further report, and a held begin never blocks another pipe
of its lane. A GPU that keeps the reuse rule begins a slot again only after
the slot has closed in every slice, so its begins find their pipe's ended bit
clear and the next use never adds to a lane entry that its close has not
read.

A begin that leaves the skid buffer while its pipe's ended bit for the slot
is set, and the slot is not pending, starts a skipped run. It is not held for
the close, because that close can need the end marker of another pipe that
waits in turn for a close needing this pipe's reports (crossed reuse). The
skid buffer output sets the pipe's skip bit for the slot, and that report and
every later report of the pipe for the slot, up to and including its next end
marker, carry a skip flag down the lane. The end marker clears the skip bit
as it leaves the skid buffer. A skipped report is arbitrated and passes S1 to
S3 like any other, but writes no bank entry, sets no live bit, and neither
loads nor uses the forward. Its count is lost, and the use it belongs to is
reported by the double begin of section 3.4.

A report without a marker is never held, and it is skipped only inside a
skipped run. After its pipe's end and before a new begin it is outside the
protocol, yet it passes the lane like any report and adds to the slot's lane
entry. If its bank write comes no later than the cycle of the slot's close
read in that slice, the close takes it through the forward and it counts
toward the closing use, otherwise it counts toward the next use. It is
counted once in either case, and only rst_n can lose it.

The reuse wait reads the head's slot and marker from a copy of the head entry
that the skid buffer keeps in flops, so its lookups of the pending, ended and
skip bits start at flops rather than behind the head select. It passes the
skip flag to S1 in two parts, the flag from the pipe's skip bits and the
pipe's ended bit for the slot as looked up, and S1 joins them. S2 registers
the joined flag, so the lane's write enable, live bit and forward take it from
flops.

3.4  Marker tracker and protocol checks
---------------------------------------

The tracker updates the open and ended bits of the reporting pipe in
pipeline order, after the report's bank write is done. A begin sets open, and
an end sets ended and clears open. A report with both markers is a begin
followed by an end. The checks of the Interface specification, section 4
raise one-cycle pulses on err_valid with the slot and local pipe, the lowest
local pipe where several pipes raise one kind in a cycle. Counting never
depends on them.

The update that sets the last ended bit of a slot's row sets the slot's
pending bit, so any number of slots can become pending in one cycle, and each
does so once per use. The lane decodes an end marker's slot in two one-hot
halves (low three bits with the marker, upper four alone) as the report enters
S2, so the tracker's end and row fill selects start at flops.

A skipped begin raises a double begin (err_valid[0]) whatever its open bit.
A skipped run's begin sets open and its end clears it, as for any use. The
end marker of a skipped run sets the pipe's ahead bit for the slot while
the pipe's ended bit is still set, that is while the previous use has not
closed, and raises no error. If the slot has closed meanwhile, the end sets
the ended bit as any end marker does, row fill and pending included.

An end of a skipped run that finds the ahead bit already set comes from a
pipe two uses ahead of the slice's close. One ahead bit cannot hold it, and
any deeper count has the same limit one use further on, so the pipe is
excluded from the slot in its slice instead. The end raises a double end
(err_valid[2]) and sets the pipe's excluded bit for the slot, which only
rst_n clears. The close loads an excluded pipe's ended bit as set, so every
later begin of the pipe to the slot starts a skipped run and raises a double
begin, and the slot closes in that slice on the ends of the other seven
pipes. The closing use keeps the pipe's count, and every later use of the
slot lacks it. No use waits for the excluded pipe and no two uses mix.

The reports without a marker of section 3.3 raise no error, because the
tracker takes only markers.

3.5  Close engine
-----------------

The close engine picks one pending slot at a time in round-robin order and
takes one read cycle from every bank of the slice, in which each lane holds
its S2 read. It registers the results beside their banks, adds them in a
three-level adder tree, one level per cycle, and sends the slot with its
51-bit partial on the part link. The slot's pending bit and live bits clear
when its close read starts. Each pipe's ended bit is loaded from its ahead
bit, or set where the pipe is excluded, and the ahead bit clears. An ahead
bit set at the same edge is loaded too, and a plain end marker at that edge
is dropped. The next use therefore already holds the ends that skipped runs
have delivered, and closes without them. The row can never be full from
ahead and excluded bits alone, because the pipe whose end fills a row finds
the slot pending and waits.

4  Merge and top
================

4.1  Merge accumulator
----------------------

Partials from the four slices reach the merge through one top station each.
A round-robin arbiter admits one partial per cycle into a read-modify-write of
the slot's 53-bit sum in the merged-count store, with the same one-cycle
forward as the lane. Admission sets the slice's bit in the slot's mask and
the slot's sum-valid bit. While sum-valid is clear the stored sum is taken as
0, at readout too. A slot is complete when its mask is full.

4.2  Early set and failed bits
------------------------------

The GPU reuses a slot only after its result has been written. A use that
breaks this rule must neither hang the block nor mix two uses. The merge
handles a partial by the state of its slot as follows, and the first row that
matches applies.

=========================================  =====================================
Slot state at arrival                      Action
=========================================  =====================================
slice bit clear                            admitted
slice bit set, slot failing or failed      dropped, error kind 3
slice bit set, early bit set               dropped, slot failing, error kind 3
slice bit set, early bit clear             dropped, early bit set, error kind 2
=========================================  =====================================

At readout the early set is loaded into the mask and then cleared, and
sum-valid is cleared. The next use therefore completes without the early
slices, and its result is the sum of the partials admitted for it. When the
early set was not empty, the readout also sets the slot's early-loaded bit,
and the next readout of the slot, that of the use which began with early
slices, raises kind 2 with its slot.

A slot whose early bit is hit a second time is failing. The use in flight
still admits every partial whose slice bit is clear and is read out normally
with its own sum. At that readout the slot becomes failed: its mask is set
full, its early set and early-loaded bit are cleared, and its failed-loaded
bit is set. From then on every partial to the slot is dropped with kind 3,
and every BEGIN to it is written in its turn as the word 0, with kind 3 at
its readout. Only rst_n clears the failing and failed states.

4.3  Command unit, address table and begin-order queue
------------------------------------------------------

A BEGIN_COUNT or BEGIN_PREDICATE command writes its address and query kind
into the address table and then pushes its slot onto the begin-order queue.
The queue has 128 entries and never fills, because a BEGIN to a slot in flight
waits at the head of the command path. That path is two stations deep (the
top's command station and the merge's input buffer, two entries each), so up
to three commands are accepted behind the waiting BEGIN before ``cmd_ready``
falls. Reserved ops and unaligned addresses are handled as the Interface
specification, section 5 gives.

When the slot at the head of the queue is complete, the merge reads its sum
from the store and its address from the table, loads the mask from the early
set (full for a failed slot, which is therefore complete at once), clears
sum-valid and in flight, and passes the result word to the AXI4 write
master. A slot that completes while at the head takes its sum from the
accumulator output. The readout's
store read has priority over admission for that cycle. The address table is
single-port, so the readout's read also goes ahead of a BEGIN's write, which
waits one cycle.

4.4  AXI4 write master
----------------------

The master registers every AXI4 output in the merge, counts writes
outstanding up to its limit and keeps the slot and AWID of each outstanding
write, oldest first. A response is paired with the oldest write of its BID,
whose slot goes to the error report. Its rules are given in the Interface
specification, section 6.

4.5  Register file and APB bridge
---------------------------------

The register file is in the clk domain at the top. The APB bridge passes each
access into it by a request and acknowledge handshake through oqa_sync, and
apb_pready stays low until the core side has answered. A synchronized copy of
the core's reset state in the pclk domain ends an access with apb_pslverr
while the core is in reset. An access whose access phase starts while the
pclk side sees the core in reset has apb_pready high in its second access
cycle, three pclk cycles counting setup, and one already waiting ends once
the two flops of that copy and the apb_pready flop have seen cmd_ready fall. The read data register has no reset,
and each side of the handshake re-arms only after it has seen the other side
idle following its own reset. The registers are given in the Interface
specification, section 7.

From release 1.1 the register file also drives the error interrupt apb_irq
(the Interface specification, section 7.4). IRQ_ENABLE at 0x014 holds one
enable bit for each error kind. A clk flop, irq_request, registers the OR of
ERR_STATUS & IRQ_ENABLE, a two-flop oqa_sync carries it into pclk, and a pclk
flop with the pclk side's reset drives the pin. The synchronizer's flops stay
out of the scan chains, like every other synchronizer; irq_request, the eight
enable flops and the apb_irq flop join them. The change was made on the
routed top of release 1.0 as an engineering change order (section 13).

4.6  Stations
-------------

Every link between partitions, and between a partition and the register
file, passes one top station. A valid/ready link uses oqa_station, a
two-entry register whose outputs both come from flops. The error and status
pulse buses use a plain register stage. Every partition port is a flop inside
its partition, so no combinational path crosses a partition edge. The pipe
links run from the pins to the slice skid buffers directly.

5  Latency and throughput
=========================

The latency is counted in clk edges, from the edge that accepts the last end
marker to the edge at which axi_awvalid rises, with no other query closing
and the AXI4 port ready. The limit is 26 cycles. The pipeline takes 20 when
the four slices close the slot together, as derived below, and 17 when one
slice closes it last alone.

=============================================  ======
Step                                           Cycles
=============================================  ======
lane S0 to S3                                  3
tracker update and pending pick                1
close read and capture                         2
adder tree and part port register              4
top station                                    1
merge arbiter, store read, add, mask update    3
three further slices of the same slot          3
queue head, address read, AXI output register  3
total                                          20
=============================================  ======

Throughput is one report per lane per cycle, 4 x LANES over the four slices
(32 at LANES = 8). A close costs every lane of its slice one cycle, and the
two-entry skid buffer loses exactly that cycle. Queries of 2,000 reports per
pipe between closes therefore lose at most 1 cycle in 2,001 (0.05%). The goal
is at least 3.96 reports per cycle for each lane of one slice, 99% of the
rate.

6  Sizes and margins
====================

6.1  Count widths
-----------------

The count widths follow from 64 samples per report and one report per cycle,
as given below.

==================  =====  =========================================
Count               Bits   Reason
==================  =====  =========================================
lane partial        48     wraps after 2^48 / (64 x 1.35 GHz), 54
                           minutes at full rate on one pipe
slice partial       51     sum of 8 lane partials
merged sum          53     sum of 4 slice partials
==================  =====  =========================================

All three are kept in 64-bit words. The merged sum cannot overflow unless a
lane partial has wrapped.

6.2  S3 loop
------------

The lane's read-modify-write closes in S3 within one cycle behind the SRAM
read. Its budget at SS is derived below.

=================================================  =========
Item                                               ps
=================================================  =========
clock period                                       740.7
setup uncertainty                                  -22
bank read, 218 ps with the bank's 10% derate       -239.8
bank write setup                                   -50
left for base select and 48-bit add                428.9
=================================================  =========

The bank's Liberty view is typical only, so the constraints derate it by 10%
each way. The read path starts and ends at the same bank clock pin. The
forward and count branches start at lane flops, whose clock arrives 0 to 20
ps after the bank's (section 8), so they lose up to 20 ps against a
clock-to-output far shorter than the read. Hold at the write pins is repaired
on those branches, never at the SRAM pins. The merge accumulator has the same
loop with a 53-bit add.

6.3  Port budgets across levels
-------------------------------

Each partition port has 0.45 ns outside the partition each way, which leaves
740.7 - 450 - 22 = 268.7 ps inside for the path to or from its port flop.
The top-level budgets then leave the top's own route the margins below.

==========================  ==========  ============  ===================
Path                        Outside     Partition     Left for the top
                            the die     outside
==========================  ==========  ============  ===================
pipe pin to slice           300 ps      450 ps        150 ps
merge to AXI4 pin           370 ps      450 ps        80 ps
station to partition        none        450 ps        450 ps, including
                                                      the station flop
command pin to station      330 ps      none          388.7 ps
==========================  ==========  ============  ===================

6.4  Pins
---------

Each pipe has 75 pins (valid, ready, 7 slot, 64 mask and 2 marker bits). The
pin counts per edge are given below.

=======  =====  ==================================================  =======
Edge     Pins   Contents                                            Layers
=======  =====  ==================================================  =======
north    1,200  pipes 0 to 15                                       M5, M7
south    1,200  pipes 16 to 31                                      M5, M7
west     193    clocks and resets 4, command 59, APB 80, test 50    M4, M6
east     162    AXI4 write (AW 79, W 75, B 8)                       M4, M6
=======  =====  ==================================================  =======

Each pipe has 15.77 um of a slice's outer edge at place-7 (section 7.3). Its
75 pins alternate M5 and M3 there, so that pins on one layer stand about
0.39 um apart, eight M5 tracks of 0.048 um. The top places an M7 pin
(0.064 um pitch) above each M3 pin.

7  Floorplan
============

7.1  Outlines
-------------

Every level's outline is sized from its own scan netlist, cells and macros
together, at a set utilization and aspect ratio (height over width). The core
keeps a margin of 2.16 um to the die edge. Heights step by 2.16 um, which holds
whole rows and M4 tracks, and widths by 0.432 um, which holds whole sites and
M5 tracks. The outlines of the routed run route-10 (see the run table) are
derived below.

=========  =====================  ======  ======  =================  =================  ======
Level      Cells and macros       Target  Aspect  Core (um)          Die (um)           Filled
           (um2)
=========  =====================  ======  ======  =================  =================  ======
oqa_slice  7,566.6 + 2,247.2      60%     0.72    151.632 x 108.000  155.952 x 112.320  59.9%
oqa_merge  2,713.9 + 642.0        70%     2.0     47.520 x 99.360    51.840 x 103.680   71.1%
oqa_top    567.4 + 75,440.9       62%     0.667   429.840 x 285.120  434.160 x 289.440  62.0%
=========  =====================  ======  ======  =================  =================  ======

The slice's 9,813.8 um2 at 60% ask for 16,356 um2 of core, which rounds to
151.632 x 108.000 um, the outline that it had at 55% before the tracker's
1,024 excluded bits came in (run place-25). It stands below the plan's 70%,
because the nets between the tracker and the lanes gather at the middle of
the slice, and at 64% global routing needed 3,564 nets across the middle of
the bank row over 2,989 tracks (run record 005). Its height of 0.72 of the width keeps the
channels of section 7.3 wide. The merge's 3,355.9 um2 at 70% ask for 4,794
um2, and its aspect of 2.0 gives a column that spans the band. At the top the partitions
count at their full outline, 4 x 17,516.5 + 5,374.8 = 75,440.9 um2, beside
567.4 um2 of the top's own cells. At 62% the die is 434.160 x 289.440 um, a
ratio of 1.5000, and the core is filled to 62.0%.

After routing, the worst setup slack at SS read by the stage check with the
final SPEF is +5.0 ps in the slice (run route-29), +10.6 ps in the merge
(route-25) and +55.7 ps at the top (route-30); sign-off reads +5.7, +11.5 and
+55.4 ps (signoff-slice-6, signoff-merge-7, signoff-top-6).

7.2  Top level
--------------

The plan view is shown below.

::

   north edge: pipes 0-7 over slice 0, pipes 8-15 over slice 1
  +------+-------------+-------------+---------+
  | cmd  |  u_slice0   |  u_slice1   |         |
  | APB  |     R0      |     R0      | u_merge |
  | rst  +-------------+-------------+  AXI -> |
  | clk  |  band: stations, H-tree, links      |
  |      +-------------+-------------+         |
  |      |  u_slice2   |  u_slice3   |         |
  |      |     MX      |     MX      |         |
  +------+-------------+-------------+---------+
   south edge: pipes 16-23 under slice 2, pipes 24-31 under slice 3

The merge stands R0 near the east core edge, centred on the band. The
slices form a 2 x 2 block west of it. The northern two stand R0 near the
north core edge and the southern two are mirrored about the x axis near the
south edge, so that every slice has its pipe pins on a die edge and its
clock and link pins on the band. The partitions lie 2.16 um apart. These
channels carry no rows, only the top's routing on M6 and M7, and are well
inside the limit of 12 um. Between the partitions and the north, south and
east core edges, 4.32 um of rows (a whole number of M3, M4 and M5 tracks)
hold the buffers of the pipe and AXI ports beside their pins. The sizes that
follow from the outlines are given below (route-14).

=====================  =========  ===============================================
Area                   Size (um)  Derivation
=====================  =========  ===============================================
band                   51.84      285.120 - 2 x 112.320 - 2 x 4.32
west column            57.46      429.840 - 51.840 - 2 x 155.952 - 2 x 2.16 - 4.32
channels               2.16       between neighbouring partitions
edge rows              4.32       north, south and east of the partitions
=====================  =========  ===============================================

The die is fixed at 434.16 x 289.44 um, 3:2 at 62% starting utilization,
while the partitions are placed at about 70%. The rest is the band, the
west column and the east column beyond the slices. The west column's width
follows from the 194 pins that share the band's height on the west edge and
from the command, APB and reset logic that stands beside them, and the east
column takes its width from the merge, which is twice as tall as wide and
stands on the band, so the column is empty north and south of it. Neither
area would relieve a partition: each partition's outline is set by its own
utilization and the slices' by the 8-lane bank row, and their timing, drop
and routing meet their limits without more room. Growing a partition into
either area would move its pin edges and the top's grid for no gain, so the
area stays with the top.

The band is a placement region. It holds the stations, the H-tree trunk, the
slice to merge links and the command link. The west column was planned for
the command input, the APB bridge, the register file and the reset
synchronizers beside their pins, but the placer put the APB bridge, the
register file and the reset synchronizers in the band, from x = 98 to
341 um (route-30), and the west column holds the buffers of the west pins
and fill. The ECO of release 1.1 placed its cells
beside the register file and the bridge in the band, and the inverter and
buffer that drive its pin in the west column (section 13). Partitions route
on M1 to M5, the top on M1 to M7, and M8 and M9
carry power.

Every pipe and AXI4 port stands straight across the die edge from the
partition pin that its net reaches, on the same track. A slice's M3 pins get
an M7 pin above them and the merge's M4 pins an M6 pin beside them. Every
top port gets a buffer in the edge rows next to its pin, so that the
electrical checks of the top see a driven, short port net. clk is
placed on M4 at the middle of the band on the west edge, where the H-tree
trunk starts, and the command, APB, reset, pclk, scan and test pins share the
band's height around it.

7.3  Slice
----------

The eight banks (8.36 x 33.6 um) stand upright in one row across the slice,
bank k in the column of lane k. The LEF puts every signal pin of the bank on
M4 along its long west edge, not on a short side. The banks alternate MY and
R0 in lane order, MY for even lanes with the pin edge east and R0 for odd
lanes with the pin edge west. Neighbouring banks of lanes 1 and 2, 3 and 4,
and 5 and 6 therefore stand back to back, and each pair of lanes (0 and 1,
2 and 3, 4 and 5, 6 and 7) shares the channel between their pin edges, which
holds both lanes' S2 and S3 logic. The outer banks are flush with the core
edge, so no short row without a tap is left beside them. Every bank has a
halo of 1.08 um (four rows).

The height of 0.72 of the width makes each lane column 15.23 um wide at
place-7, which leaves 13.5 to 14.0 um between the pin edges of a bank pair,
after the 0.432 um snap. The rows in those channels then keep their taps
inside the halos. The row stands on the inner edge of the core, so no rows
are left below it. The skid buffers and popcounts, the tracker and the close
engine share the 73.3 um of rows above it (place-8), the skid buffers toward
the pipe pins. The reuse wait's lookups of the pending and ended bits and the
tracker's updates from S2 therefore stay on one side of the row. With the row
at 0.38 of the free core height the tracker lay below it, and the lookups
crossed the row twice within one cycle (run record 008). Pins of the inner
edge that stand under a bank reach the logic on M5, which the banks leave
free.

The partition pins are placed as follows.

=========  ======  ==============================================================
Level      Edge    Pins
=========  ======  ==============================================================
oqa_slice  outer   pipe links in pipe order, the 75 pins of each pipe spread
                   over its lane column, M5 and M3 in turn
oqa_slice  inner   scan_en, test_mode, scan_in and scan_out at the west end,
                   err_* west of the middle, clk and rst_n at the middle,
                   part_* on the east half toward the merge
oqa_merge  west    part_* at the middle, within the band's height, with cmd_*,
                   clk, rst_n and the scan and test pins above them and cfg_*
                   and sts_* below them
oqa_merge  east    axi_* at the middle
=========  ======  ==============================================================

The slice's scan pins take the west end of its inner edge, nearest the top's
scan pins, because their paths must meet 30% of the core clock in the func
mode. Inside the merge the address table and the merged-count store stand R0
against the east core edge, with their pin edges facing west into the logic,
the table above the AXI4 pins and the store below them, 12.96 um apart, so
that the AXI4 output logic sits between them.

8  Clocking
===========

8.1  Clocks and modes
---------------------

The block has two clocks and two modes, as listed below. The clocks are
asynchronous. In mode func scan_en and test_mode are 0, and in mode shift
both are 1.

=======  ===========  ============  ====================================
Clock    func period  shift period  Contents
=======  ===========  ============  ====================================
clk      0.7407 ns    10 ns         all logic but the APB bridge's pclk
                                    side
pclk     5.0 ns       10 ns         pclk side of the APB bridge
=======  ===========  ============  ====================================

The block is specified for clk periods from 0.7407 ns to 10 ns and pclk
periods from 5 ns to 40 ns, in any ratio. Sign-off times the shortest func
periods, which are the nominal ones above.

Setup uncertainty is 22 ps and hold uncertainty 8 ps. The only paths
between clk and pclk are the bridge's request and acknowledge, which pass
oqa_sync, the data that the handshake holds stable, and the core-reset state.

8.2  H-tree
-----------

The H-tree is built by script ahead of the tree builder, from buffers placed
by location and nets on M6 and M7. The script finds the clk port, the
partitions on its net, the band, the M8 straps and the top's flops by query,
so it follows the floorplan without coordinates of its own. Every tap is
exactly four buffers from the clk pin, as listed below. All of them are fixed
in place and marked dont_touch, and their nets are clock nets.

============  ========  ======================================  =====================
Level         Cell      Position                                Drives
============  ========  ======================================  =====================
root          BUFx16f   on the trunk track, 1 um east of the    centre
                        clk pin
centre        BUFx16f   on the trunk track, midway between the  both branches
                        two slice columns
branch        BUFx16f   on the trunk track, at equal distances  the taps on its side
                        west and east of the centre
tap           BUFx12f   partition taps 3 um off the partition   one partition clock
                        edge that carries its clock pin, top    pin, or one local
                        taps on the trunk track                 root
local root    BUFx12f   beside its tap (top taps only)          the local tree
============  ========  ======================================  =====================

The trunk runs east along the band on M6, along the middle of the free M6 gap
between the two M8 straps nearest the band's middle. Under an M8 strap the
grid's M5 to M8 via stacks fill M6, and a trunk laid there would dip to M4
under every M5 strap. M6 runs horizontal and M7 vertical in the kit, so the
vertical runs from the trunk to the partition taps take M7. The trunk nets
carry a rule of double spacing at the least width on M6 and M7, and the
global route hook keeps every clock net that reaches no register on those
two layers.

The taps are balanced by wire length. The centre stands midway between the
two slice columns. The branch distance from the centre is stepped by 0.5 um,
and the one that gives the smallest spread of the Manhattan lengths from
each branch to its partition taps is kept, which shares the merge's longer
way out over the slice legs. The top's
flops are grouped by location into the west column and the band west and
east of the centre. Each group's tap stands one leg (the mean partition leg)
from its branch along the trunk track, toward the group's centroid, so that
its input wire matches the partition taps'. The local tree below each top tap
is then padded to the partitions' window (below), which takes up the rest of
the difference.

On the top of run route-15 the trunk lies at y = 146.16 um, the centre at
x = 216.05 um and the branches at x = 104.55 and 327.55 um. The mean leg is
55.5 um, and the five partition legs differ by at most 2.9 um. ``make pnr-oqa_top-htree`` builds the H-tree alone on the placed top
(3_place.odb), writes the result and its log under build/oqa_top/htree and
prints the arrival at every tap output at SS and FF on estimated wires. It
leaves the top's own results as they are.

The tree builder builds only the local trees below the three top taps and
the pclk tree in the west column. Each partition builds its own tree from its
clock pin. Both partition types are built to one latency window at SS, 270 to
320 ps from the clock pin to every flop and SRAM clock pin, and the merge
pads its root to reach it. After the top's tree, each top local tree is
padded right behind its tap to the middle of the partitions' window, read
from the clock-tree arcs of the partitions' Liberty views at SS and FF, so
that station flops and partition port flops see the same arrival. The pad
takes the threshold flavour that comes nearest the window at both corners.
On route-15 the views gave a window of 246.3 to 315.6 ps at SS and 143.5 to
184.5 ps at FF. The local trees were padded toward its middle (280.9 ps at
SS and 164.0 ps at FF from tap to flops) and reached 274.4 to 285.3 ps and
159.8 to 166.6 ps. Port registers of each level arrive within 25 ps of their mean. Each bank's
clock pins arrive 0 to 20 ps ahead of its lane's S2 and S3 flops (section
6.2).

The tree builder spreads a lane's registers over seven to nine leaves, whose
arrivals differed by up to 22 ps, more than the whole window. Each bank's
lane therefore gets a branch of its own after the tree is built. Its root is
fed two levels above the leaf that held most of the lane, and it drives one
leaf buffer for each group of lane registers within 15 um of each other in
y. A group of fewer than four registers joins its nearer neighbour, since a
lightly loaded leaf arrives early whatever its size. The bank's leg is a
lead buffer and a bank buffer, hung on the lane's root net or up to three
levels above it, and sized together to put the bank's clock pins in the
middle of the window. The bank buffer keeps the edge at the pins under 60
ps. Since release 1.2 each port of a macro has a leg of its own, a lead
buffer, the port's clock gate and a bank buffer by the pin (section 14.1).

On extracted wires after routing, each partition's tree is trimmed in this
order: root pads to bring the tree's middle nearest the window's middle, the
clock gates sized toward it (a gated branch runs two levels below its gate),
the lane leaves sized toward it, the bank legs sized again toward the middle
of their 0 to 20 ps, and the first pad fitted once more to the whole tree.
The merge sizes the tree's own leaves as well. The slice's tree is built of
BUFx16f cells, because with the tracker's excluded bits (9,798 sinks) a
BUFx12 tree needed a tenth level and came out past 320 ps (run record 011).

The timing rounds that follow route about 2,000 nets again, which moved the
slice's lanes up to 8 ps later against 1.5 ps for their banks (run route-28).
After the rounds the slice therefore sets each bank's lead and bank buffer,
and the first root pad, once more among the threshold flavours of their own
size, toward the same aims. The flavours of a cell share footprint and pins,
so this moves no wire and nothing is routed after it (run record 012).

Tap arrivals must agree within 15 ps at SS and at FF. In flat timing of the
routed levels (run flat-5: slice route-12, merge route-10, top route-15) the
taps arrive from 225.0 to 230.4 ps at SS and from 139.5 to 144.4 ps at FF,
a spread of 5.4 ps and 4.9 ps.

8.3  Budgets
------------

Insertion delay is limited to 640 ps from the clock pin to every flop and
SRAM clock pin, to match the neighbouring blocks, and skew to 120 ps across
both levels. They are budgeted at SS as follows.

=====================================  =========  ======================  ========
Insertion delay                        ps         Skew                    ps
=====================================  =========  ======================  ========
clk pin to tap, H-tree                 280        partition window        50
partition clock pin to any clock pin   320        between taps            15
margin                                 40         top local trees         45
total, limit 640                       640        total, limit 120        110
=====================================  =========  ======================  ========

9  Power grid
=============

Each partition has M1 and M2 followpins and M5 vertical straps at a pitch of
at most 4 um over its whole outline, banks included. The banks' power pins
are M4 stripes across the macro, so the M5 straps cross them. A partition's
supply pins are its M5 straps. Both partitions place their straps every
2.40 um, power and ground 1.20 um apart, and every clock buffer is centred
between a power and a ground strap on its own row, because a clock buffer
draws the largest current of any cell and the 18 nm rails drop millivolts
over a micron or two. In the slice no two clock buffers share a strap's via
stack on one rail: a BUFx16f leaf and a bank buffer in one gap beside bank 0
drew about 110 uA through the single-cut M2 to M5 stacks there and read
0.326% on VSS against the slice's 0.3% (signoff-slice-5); each now takes the
nearest gap whose stacks are free (run record 012). In the merge the straps start 0.84 um into the core,
so that a power strap lands on the ends of the rows beside the store. The top has the same rails and straps in its
own rows, and an M8 horizontal and M9 vertical mesh over the whole die,
stacked down to the M5 straps of both levels.

The block is fed from the chip's bumps, with VDD and VSS each on a 40 um
square grid, offset by half a pitch. Each bump feeds the M9 straps over its
whole pad footprint, not at one point. Each bank SRAM is counted at its own
Liberty power in the sustained workload, which exceeds the 3 mW of full rate
that the block's budget assumes, and the merge's address table, used only at
BEGIN and readout, at its Liberty power plus those 3 mW.
Logic power comes from the activity of the workload run (section 12.2).

The static drop of at most 2% per rail is shared between the levels, since
their drops add, as given below. The top's grid is checked for drop as soon as
it exists, before placement goes on.

==============  =================
Level           Static IR drop
==============  =================
top             1.7%
partition       0.3%
==============  =================

10  Scan
========

Flops become mux-D scan flops of the SDFH family before the floorplan, each
with the drive and threshold flavour of the flop it replaces, so that every
outline is sized on the scan netlist. The cell has QN only, so every flop inverts and a
bit arrives at scan_out inverted when an odd number of scan flops follow it.
Each slice and the merge have four chains, and the top has three on clk and
one on pclk, 24 in all (the Interface specification, section 3.1). No chain
mixes clocks, so none needs a lockup latch. Synchronizer and reset
synchronizer flops stay out of the chains. Scan ports are declared in the RTL
at every level, clock gates take test_mode on their test enable, and scan_en
is buffered as a tree. Shift runs at 100 MHz.

Chains are stitched by location after global placement. The scan flops of
one clock are cut into strips of equal flop count across the edge that holds
the level's scan ports, one strip to a chain, so chains whose ports face west
run along x. Each chain runs out along one half of its strip and back along
the other, so that it ends near its ports. Every scan output has a BUFx4f
port buffer beside its pin.

A partition chain can start and end the die's width away from the top's scan
pins, so the top registers the 20 partition scan inputs and the 20 partition
scan outputs in plain flops that belong to no chain. Each partition chain is
therefore two bits longer at the top's pins than inside its partition, and
the paths to and from the partition pins have a whole cycle. Without the
input flops, the merge's scan_in[2] missed the func-mode budget at the top's
placement by 51.4 ps (run route-2), since the merge's timing view keeps the
scan input's setup check that scan_en would switch off in the flat netlist. The chain lengths after placement are given below.

==========  ========  =====  ==============================  ==================
Level       scan_out  Clock  Flops in the chains             Bits at scan_out
==========  ========  =====  ==============================  ==================
each slice  4 of      clk    2,449, 2,450, 2,449, 2,450      two more each
            [15:0]
u_merge     [19:16]   clk    958, 958, 958, 958              960 each
oqa_top     [22:20]   clk    334, 325, 326                   as inside
oqa_top     [23]      pclk   68                              68
==========  ========  =====  ==============================  ==================

The partitions' lengths are those of route-34 and route-32, the same as
release 1.1's: clock gates hold no scan flop. The top's are those of
placement run place-13, with the flops that the ECO of release 1.1 added
(section 13): nine on chain 20 and one on chain 23 (run eco-3).
The longest chain at the pins has 2,452 bits, 24.5 us per load at 100 MHz.

11  Resets
==========

11.1  Structure
---------------

rst_n resets the clk domain and presetn the pclk side of the APB bridge. Both
are active low and asynchronous at the pins. The clk domain reset is built as
follows.

1. oqa_reset_sync at the top asserts asynchronously from rst_n and releases
   after two clk edges. In test_mode the pin bypasses it.
2. Two plain flops follow, rst_q1 and rst_q2. They keep the asynchronous
   assertion out of the synchronous resets, which would otherwise sample it
   as data. rst_q2 is the top's level reset input.
3. The top passes rst_q2 to each partition through one station flop.
4. Each level registers its level reset input r twice (d1, d2). Its logic is
   reset while d1 is low. Its port ready flops are reset while r or d2 is
   low, one cycle ahead of the logic at assertion and one cycle after it at
   release.

Every flop outside the synchronizers has a synchronous reset or none, since
the kit's scan flop has no asynchronous reset. The pclk domain has its own
oqa_reset_sync and two plain flops, and the bridge's pclk side resets on the
second.

11.2  Latency and minimum length
--------------------------------

The latencies from the pins are given below. Edge n is the n-th rising edge
after the pin changes. A pin change within the setup window of the first edge
may be seen one edge later, at assertion and at release.

================================  =============================  ==============================
Signal                            Reset pin asserted             Reset pin released
================================  =============================  ==============================
cmd_ready                         0 from clk edge 3              rises at clk edge 7
top logic                         reset at clk edge 4            runs from clk edge 6
pipe_ready, axi_bready            0 from clk edge 4              rises at clk edge 8
slice and merge logic             reset at clk edge 5            runs from clk edge 7
apb_pready (presetn)              0 from pclk edge 3             bridge runs from pclk edge 5
================================  =============================  ==============================

Every clk-domain flop with a reset has seen it by the 5th edge. The minimum
lengths are:

* rst_n: 16 clk cycles and 4 pclk cycles, whichever is longer (20 ns at the
  nominal clocks), so that the pclk side sees the core reset.
* presetn: 4 pclk cycles.

rst_n may be asserted only together with the resets of the AXI4 write path
and of the pipes, as the Interface specification, section 6 requires.

11.3  Each reset alone
----------------------

rst_n alone clears every clk-domain flop: queues, masks, slot state, the
register file and the AXI4 master. An AXI4 transfer in flight is abandoned.
An APB access during the core reset ends with apb_pslverr 1 and apb_prdata 0,
within the pclk cycles of section 4.5, and a write that ended so may or may not have taken effect
before the reset cleared it. Afterwards every register holds its reset value.

presetn alone clears the pclk side of the bridge. The core keeps running and
keeps its registers. The APB side abandons an access in flight, the core side
finishes any access it has started exactly once, and the pclk side re-arms
only after it has seen the core side idle.

Both together act as each alone while they overlap. Released together, the
bridge runs from pclk edge 5, by which time the core side is armed at the
nominal clocks, so an access offered in the first pclk cycle after release
waits and then completes normally.

12  Verification
================

12.1  Reference model
---------------------

The specification and a transaction-level reference model in SystemVerilog
come before the RTL. The model takes accepted reports, commands and AXI4
responses and gives the expected result words, their order and the error
flags, with the rules of section 4.2 and the Interface specification,
section 9. Where that section leaves the order free, the model accepts
either outcome.

12.2  Bench runs
----------------

The self-checking top-level testbench is written from the two
specifications, independently of the RTL, and checks the design against the
reference model. Memory models start from random contents, and the bench
learns LANES from the ID register. Every run has a watchdog and ends in
BENCH PASS or BENCH FAIL. The runs are listed below.

=====================  ==========================================================
Run                    Content
=====================  ==========================================================
workload               every pipe offers every cycle, queries of at least 2,000
                       reports per pipe between closes, AXI4 ready. Prints
                       FIGURE reports_per_cycle and FIGURE lanes, and gives the
                       activity for power
latency                all 32 end markers of one query in one cycle, AXI4
                       ready. Prints FIGURE end_to_write_cycles
reset_core             rst_n alone in mid-traffic at minimum length from a random
                       start, with an access in the first cycle after release,
                       and an assertion that no handshake completes into logic
                       in reset
reset_apb              presetn alone in each pclk cycle of an APB handshake, at
                       minimum length, with an access right after
reset_both             both resets together, and rst_n asserted in each clk
                       cycle of an APB handshake
reuse                  early partial, failed slot, reuse after reset, BEGIN to a
                       slot in flight
markers                end then begin at gaps of 0 to 3 cycles, double begin,
                       end without begin, double end
axi                    back-pressure on AW, W and B, error responses, 8 writes
                       outstanding, readout against admission
axi_ids                CONFIG.awid changed with writes outstanding, and again
                       with a result waiting on AW while ACTIVITY reads 0;
                       responses of one ID ahead of older writes of another,
                       in order within each ID, with error responses on
                       writes that are not the oldest, and ERR_SLOT_4 checked
                       after each
directed               shared lanes, two slots completing in one cycle, reserved
                       op, unaligned address, BEGIN against readout on the
                       address table, counterexamples of the protocol models
random                 random traffic against the reference model, by seed
irq                    IRQ_ENABLE reads and writes, each error kind raising and
                       clearing apb_irq alone, masking, clearing by W1C and by
                       disabling, presetn and rst_n at several phases, and the
                       two meetings of the Interface specification, section 9,
                       swept over clk offsets with pclk locked to 7 clk cycles.
                       Prints FIGURE irq_reset_fall_ns
=====================  ==========================================================

In every run a checker compares apb_irq at each pclk edge with the reference
model's condition, within the latency of the Interface specification,
section 7.4, and reads IRQ_ENABLE back in the register checks.

Reset runs apply rst_n together with the resets of the AXI4 subordinate and
the pipe drivers, as section 11.2 requires. After the runs at LANES = 8,
make test builds the whole design at LANES = 4 and at LANES = 3 and runs directed,
markers (including the shared-lane reuse wait), random and axi_ids on a short
subset.

12.3  Protocol models
---------------------

The slot protocol is model-checked in Murphi before the RTL of its units is
written. One message model holds the markers, the close, the merge mask,
sum-valid, early set and failed bits, the begin order, slot reuse and the
resets, at two slots and two slices of two pipes, with the store starting in
an arbitrary state. A message that a state does not expect is an error. A
second run of it lets a pipe run two uses ahead of its slice's close and
send a report without a marker between uses (sections 3.3 and 3.4). One
cycle model holds a lane and its tracker with two pipes on one lane, the
forward, the live bits, the reuse wait, the pending vector with two slots
completing in one cycle, and the close read. Both check ownership, data,
order and deadlock, and make model runs them outside CI. Their results, the
choices made in writing them and what they leave out are given in the
Protocol models document. Each counterexample becomes a directed test.

12.4  Mutants, coverage and own checks
--------------------------------------

Mutants run from the first landing whose testbench passes, and coverage from
RTL freeze, against the bars of the sign-off command. A surviving mutant gets
a better test, and the design is never changed to remove one. The project's
own scripts add a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, a
flat timing script across the levels at SS and FF (insertion delay, skew, tap
spread and cross-partition hold), checks after each tree of the latency
window and port register spread, and checks of the floorplan, of hold
buffers (under 7% of cell area) and of the SLVT share (at most 28% of
cells). Their results are kept in the run records.

One slice mutant survives: a lane's bank read enable held at 1, so that the
lane reads its bank in every cycle. No port shows those reads, and
``make mutant-proof`` proves it on a miter of the lane and the mutant with
the bank's read cut out of both. The mutant's word is that of the design
after any edge at which the design read, and free after any other. The
proof holds in function mode only, since with test_mode at 1 the capture
register loads at every edge and takes the extra word.

13  Engineering change orders
=============================

13.1  Method
------------

A functional change that arrives after hand-off is made on the routed top,
not by a new layout, so that the partitions and every part of the top
outside the change stay as signed. Release 1.1 adds the error interrupt this
way (the Interface specification, section 7.4). The top is first laid out
from the synthesized netlist of release 1.0, which is committed with the
script that synthesizes it again from the release commit, so that the base
does not move with the RTL. The base's routed database then equals that of
release 1.0 file for file (run base-1). The ECO stage follows the top's final
stage and writes the top's final results in a flow variant of its own.

The patch is written by a generator from the base and the new synthesis of
the top. Register names match between the two, and gate and net names do
not, so every endpoint (a register's data pin, an output, a partition or
memory input) is keyed by name. An endpoint has changed when it is new, when
its cone reads a new register, or when the two netlists, simulated on the
same 4,096 random values of their registers, ports and macro outputs, give
it different values. A changed endpoint takes the new cone down to any net
that a gate of the base computes in the same way and that the routed base
still holds. Gates of the base that feed only changed endpoints are removed.
For release 1.1 the generator finds 21 changed endpoints: the pin, twelve
new registers and the read-data register of bits 7 to 0, which now returns
IRQ_ENABLE at 0x014. The patch adds 115 gates, reuses 16 of the base and
removes 50. Sameness rests on the simulation here, and the equivalence
checks of section 13.2 prove it.

The layout stage applies the patch to the routed base. The new pin takes
the next place above the APB group on the west edge, found from the group's
pins. Each new cell starts at the mean place of what it connects to, and is
legalized with every other cell locked, after the fill cells within 4 um of
it are taken out. New registers become scan flops, except synchronizer
stages, take the clock leaf of the nearest register of their clock, and
join the chain of that clock whose flop lies nearest, after that flop. The
changed nets are routed incrementally. Timing is then repaired on extracted
wires with every cell and net of the base outside the change held, so that
only new cells and touched nets are sized or buffered, and fill, extraction
and GDS follow as at release 1.0.

13.2  Checks
------------

The sign-off command's frozen check compares the final DEF with the base's
and holds placement, clock tree, pins, pin order and outline. A list
generated from the stage's change report allows the removed gates, the added
flops, the new pin and the pin beside it. Two equivalence runs compare the
ECO netlist with release 1.0's routed netlist, with apb_irq taken off: one
with the read data of an access to 0x014 cut to an input shared by both
designs, and one with IRQ_ENABLE held at 0 and nothing cut. The sign-off
command's own checks compare the ECO netlist with the new RTL and with the
new synthesis.


13.3  New partitions under the kept top
---------------------------------------

Release 1.2 changes the partitions' RTL alone, and the top keeps release
1.1's layout. The top is therefore placed, routed and taken through its ECO
stage with the partitions' LEF and timing views of release 1.1, which
``scripts/base_views.sh`` writes from a build of that release into
``flow/oqa_top/views_1_1``, so that its base equals route-30 and its ECO
layout eco-3. Each partition is laid out again from its new netlist on the
same floorplan and straps, with its outline and every signal pin taken from
release 1.1's LEF, so that its LEF equals that release's. The top's GDS takes the new partitions' GDS, and the top is
judged with the new partitions' views: its sign-off, flat timing and drop
analysis read them.

14  Power
=========

A memory port or a register draws most of its power on its clock pin, at
every edge, whether or not it reads, writes or loads. Release 1.2 therefore
stops the clock where there is nothing to do: each macro clock pin passes a
clock gate that opens only in a cycle with an access, and registers that
hold for long stretches sit behind clock gates opened by every cause of
change. The function at every unit's ports is that of release 1.1 in the
function mode (section 14.3). Every gate is an ICGx cell of the kit behind
the wrapper ``oqa_clock_gate``, whose test enable is test_mode, so that
every flop and macro is clocked in every cycle of a test.

14.1  Memory clocks
-------------------

Each macro wrapper gates each of its clock pins with that port's enable:
``rclk`` with the read enable and ``wclk`` with the write enable of a bank
or of the merged-count store, and ``clk`` with the chip enable of the
address table. A bank's read enable is ``read_word``: a close read or a
report in S1 whose slot is live and whose word no write at the same edge
forwards from S3 (section 3.2). Every other read gave a word that S3 threw
away, so it is no longer made. A report that follows another on the same
slot therefore reads nothing, and in the sustained workload the eight lanes
of a slice read their banks in 56 of their 64,032 read cycles of release
1.1 (run counts-1).

Each port's gate drives a clock buffer of its own beside the macro pin,
because a gate cell alone gave 290 ps of slew on the pin's 25 fF. A lead
buffer ahead of the gate hangs on the lane's branch or up to five levels
above it. Lead, gate and buffer are sized together to put each port's pin
in the middle of the bank's 0 to 20 ps advance over its lane (section 8.2),
and the clock latency check holds both ports of a bank to it.

14.2  Registers
---------------

A register group is gated where its enable covers every cause of change,
judged at its unit's ports with free inputs, and where the cycles in which
the gate is shut pay for the gate. The slice's gated groups are listed
below, with the share of the workload's cycles in which each gate is open
(slice 0, 9,546 cycles).

===========  =====================  ============  ==========================================  ======
Unit         Registers              Flops         Enable                                      Open
===========  =====================  ============  ==========================================  ======
tracker      open, ended, ahead,    512 a pipe    reset, close read, a marker of the pipe     0.46%
             excluded of one pipe                 in S2, or a decoded end slot of the pipe
tracker      pending                128           reset, close read, any decoded end slot     0.42%
tracker      after_last             128           reset, or a close credit with a slot        0.42%
                                                  pending
reuse wait   running                128 a pipe    reset, or a pop of the last report of a     0.38%
                                                  run or use
skid         entry data             146 a pipe    a report written into that entry            41.9%
close        slots and partials     130           the load of each register pair              0.09%
error port   err_pipe, err_slot     30            reset, or any flag raised                   0.34%
===========  =====================  ============  ==========================================  ======

The following stay on the free clock. A lane's S1 data loads whenever S1
can move (section 3.1), 99.97% of the cycles. Its S2 data and S3 slot
reach the lane's ports and change with nearly every report. Its forward
value and live bits feed the bank's write pins with the S2 and S3 flops,
and a gate's delay would spread the lane's arrivals past the bank's 20 ps
window. The pipes' head tags and last-report flags, the close-read slots
and the error flags load on a grant or a pick, whose logic is too deep for
a gate's enable, and the valid, pointer and credit flops are few and change
with traffic.

The merge's gated groups are listed below. Each of their enables was open in
under 0.5% of the workload's cycles.

=============  ============================  =====  ===============================================
Unit           Registers                     Flops  Enable
=============  ============================  =====  ===============================================
accumulator    slot state of 8 slots (mask,  96     reset, or a readout or an admitted partial of
               early set, valid, failed and         a slot of the group
               loaded bits), 16 groups
command unit   in-flight bits of 16 slots,   16     reset, or a head command or a readout of a
               8 groups                             slot of the group
command unit   table write entry             53     a head command waiting
AXI writer     hold address and data         112    the hold's load
AXI writer     AW and W output registers     127    the outputs' load
part arbiter   admitted slot, slice, count   60     a grant
=============  ============================  =====  ===============================================

The merge's link and command buffers (590 flops) load in every cycle while
they are empty, and a tighter enable would need the late valid input or the
in-flight lookup. The response queue changes only at a launch, behind the
128-way lookup of the slot masks. The accumulator's update and forward
registers feed the store's write pins with update_valid and stay on the free
clock, as a lane's forward value does.

14.3  Equivalence and test
--------------------------

Every changed unit is proved equal to its release 1.1 version at its ports
in the function mode (``make power-proof``). The AXI4 write master pairs
responses by ID (section 4.4), which release 1.1 did not, so it is proved
equal to its own copy with test_mode at 1, where both of its gates stay open.
The proofs use the method of the mutant proof (section 12.4): both versions
in one miter, every port compared at every edge, proved by induction with
test_mode at 0 in the gated version, every flop starting at 0 and the reset
free. The macro wrappers are black boxes in the unit proofs.
A bank's write address and data are compared only while the port writes,
since the macro ignores them otherwise, the store's in every cycle, and a
lane's read is
allowed only at an edge where release 1.1 read the same slot, after which
both lanes get the same word. Each wrapper is proved to pass exactly the
edges with the port's enable set, with the macro assumed to do nothing at an
edge without its enable, as its model does. The tracker is proved in ten
parts cut at register outputs that both versions share. Each proof is seen
to fail on wrong enables (a gate without its close-read or readout term, a
read that skips a needed word). The sign-off command's own checks prove each
netlist equal to its RTL, gates included.

In the shift mode test_mode opens every gate, so that scan shift clocks every
flop through every chain. A mutant in the new lines that the bench cannot
see, such as a gate enable stuck at 1, costs only power, and the bench at
the ports cannot tell it from the design.

14.4  What the saving depends on
--------------------------------

The power at TT is given below for the whole workload run of the bench, for
its idle window (the clock runs from 100 ns to the first report, 668 cycles,
while the APB side reads and writes registers, no report is offered and no
query is open), and for the run with the most slot changes (``reuse``, 8,136
slot changes on slice 0's lanes in 94,370 cycles). The top's figure is the
sum of its own cells and its five partitions.
=========  =============  =========  ==========  ========================
Level      Workload (mW)  Idle (mW)  Reuse (mW)  Runs
=========  =============  =========  ==========  ========================
oqa_slice  38.1           8.02       9.17        signoff-slice-7, power-1
oqa_merge  5.89           5.89       6.44        signoff-merge-8, power-1
oqa_top    162.2          40.9       46.1        record-top-2, power-1
=========  =============  =========  ==========  ========================

A bank's read costs as much as its write, and a report reads its bank only
where its slot differs from the report before it in the lane or the slot's
write is not in S3. The saving on the read ports therefore depends on how
long a pipe stays on one slot: in the workload each pipe sends 2,000 reports
for a query before the next, and the lanes read in 56 of their 64,032 report
cycles, while in the reuse run, with a slot change every 11 reports, they
read in 9,240 of 18,648. A stream that changes slot at every report reads
in every cycle, and each bank then draws about 3.6 mW on its read port
alone, the power of release 1.1's read port. The write port is clocked for
every report that is not skipped, so a bank draws about 3.6 mW at a report
every cycle, and 3.18 mW in the workload (8,000 writes in 9,546 cycles). The
registers' gates and the macros' gates are shut while nothing arrives, so the
idle figure, the clock tree above the gates, the free registers, leakage and
the merge's assumed 3 mW, is what a raster engine with no work draws.
