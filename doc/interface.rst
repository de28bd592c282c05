=====================================
Botein-OQA Interface Specification
=====================================

1  Block at its ports
=====================

Botein-OQA (top module ``oqa_top``) counts the covered samples of quad
coverage reports for one raster engine and writes one 64-bit result per query.
It takes reports from 32 pixel pipes on 32 valid/ready links and query
commands on one valid/ready command port. It writes results over an AXI4 write
master and is configured and observed through an APB register file. A
valid/ready transfer completes on a rising edge of clk with valid and ready both
high, and the sender holds valid and its data until then.

Every output is driven by a flop, except ``scan_out``, which a buffer drives
from the end of its chain. The architecture behind these ports is described in
the Specification.

2  Clocks and timing budgets
============================

The functional clocks clk and pclk are asynchronous to each other, in any
ratio. The block is specified for clk periods from 0.7407 ns to 10 ns and
pclk periods from 5 ns to 40 ns. The nominal periods and the modes are given
in the Specification, section 8.

Each interface has the external delay below in both directions. A budget is
the part of the cycle used outside the block, measured from the mean clock
arrival at the block's port registers, so the clock insertion delay is not
charged to it.

====================  =======  ================  =====================
Interface             Clock    Budget in, out    Die edge
====================  =======  ================  =====================
Pipe reports          clk      300 ps, 300 ps    pipes 0 to 15 north,
                                                 16 to 31 south
Command               clk      330 ps, 330 ps    west
AXI4 write            clk      370 ps, 370 ps    east
APB                   pclk     2.5 ns, 2.5 ns    west
Scan and test, func   clk      30% of period     west
Every pin, shift      both     3.0 ns            as above
Clocks and resets     none     asynchronous      west
====================  =======  ================  =====================

Pipe pins are placed in pipe order from west to east on both edges.

3  Ports
========

3.1  Clocks, resets and test
----------------------------

The clock, reset and test pins are listed below.

=============  ====  =====  ==================================================
Port           Dir   Width  Description
=============  ====  =====  ==================================================
clk            in    1      core clock
rst_n          in    1      core reset, active low, asynchronous assertion
pclk           in    1      APB clock
presetn        in    1      APB reset, active low, asynchronous assertion
scan_en        in    1      scan shift enable, 0 in the functional mode
test_mode      in    1      test mode, 0 in the functional mode
scan_in        in    24     chain inputs
scan_out       out   24     chain outputs
=============  ====  =====  ==================================================

The 24 chains are assigned as follows. Chains never mix clocks.

============  ======================  =======
Bits          Level                   Clock
============  ======================  =======
[3:0]         ``u_slice0``            clk
[7:4]         ``u_slice1``            clk
[11:8]        ``u_slice2``            clk
[15:12]       ``u_slice3``            clk
[19:16]       ``u_merge``             clk
[22:20]       ``oqa_top``             clk
[23]          ``oqa_top``             pclk
============  ======================  =======

3.2  Pipe reports
-----------------

Pipe p (0 to 31) owns the bits listed for it below. All are on clk.

=============  ====  =====  =================================================
Port           Dir   Width  Bits of pipe p and meaning
=============  ====  =====  =================================================
pipe_valid     in    32     [p]
pipe_ready     out   32     [p], registered
pipe_slot      in    224    [7p+6:7p], query slot 0 to 127
pipe_mask      in    2048   [64p+63:64p], sample coverage mask
pipe_marker    in    64     [2p+1:2p], bit 0 begin, bit 1 end
=============  ====  =====  =================================================

3.3  Command
------------

The command port is on clk.

=============  ====  =====  =================================================
Port           Dir   Width  Meaning
=============  ====  =====  =================================================
cmd_valid      in    1
cmd_ready      out   1      registered
cmd_op         in    2      0 BEGIN_COUNT, 1 BEGIN_PREDICATE, 2 and 3 reserved
cmd_slot       in    7      query slot
cmd_addr       in    48     result byte address, 8-byte aligned
=============  ====  =====  =================================================

3.4  AXI4 write master
----------------------

The AXI4 ports are on clk. Fields with a fixed value never change. The
CONFIG fields are described in section 7.

=============  ====  =====  =================================================
Port           Dir   Width  Value
=============  ====  =====  =================================================
axi_awvalid    out   1
axi_awready    in    1
axi_awaddr     out   48     result address, bits [2:0] always 0
axi_awid       out   4      CONFIG.awid
axi_awlen      out   8      0 (one beat)
axi_awsize     out   3      3 (8 bytes)
axi_awburst    out   2      1 (INCR)
axi_awlock     out   1      0
axi_awcache    out   4      CONFIG.awcache
axi_awprot     out   3      CONFIG.awprot
axi_awqos      out   4      CONFIG.awqos
axi_wvalid     out   1
axi_wready     in    1
axi_wdata      out   64     result word (section 5)
axi_wstrb      out   8      0xFF
axi_wlast      out   1      1
axi_bvalid     in    1
axi_bready     out   1      1 whenever the block is out of reset
axi_bid        in    4      pairs the response with a write (section 6)
axi_bresp      in    2      any value but OKAY (0) is flagged
=============  ====  =====  =================================================

3.5  APB
--------

The APB ports are on pclk. The interface has no ``pprot`` or ``pstrb``.

=============  ====  =====  =================================================
Port           Dir   Width  Meaning
=============  ====  =====  =================================================
apb_psel       in    1
apb_penable    in    1
apb_pwrite     in    1
apb_paddr      in    12     byte address
apb_pwdata     in    32
apb_prdata     out   32     0 on writes and whenever apb_pslverr is 1
apb_pready     out   1      registered
apb_pslverr    out   1      1 only for an access that meets a core reset
apb_irq        out   1      error interrupt, active high, level, from a pclk
                            flop (section 7.4)
=============  ====  =====  =================================================

4  Pipe reports
===============

A report carries a slot, a 64-bit coverage mask and a marker. The number of
set bits in the mask is added to the slot's count, whatever the marker. A
report with both marker bits set counts as a begin followed by an end.

A use of a slot on one pipe is a report with the begin marker, any number of
reports, and a report with the end marker, in this order on that pipe. Every
one of the 32 pipes must send one begin and one end for every use of a slot,
and a pipe with no samples for the query sends them with an empty mask. A
pipe's reports are counted in the order it sends them. Reports of different
pipes have no order among them.

The slot's result is the sum over all 32 pipes of the set bits in the
reports of one use. The GPU may send the begin marker of a slot's next use
only after the previous use's result write has had its response. A use that
breaks this rule does not hang the block and is reported, as section 9 gives.

The protocol checks below are made per pipe and slot, in the order of that
pipe's reports. They raise an error of the kind named (section 7.3). Only a
begin that reuses the slot early, the end of a second early reuse and an end
without a begin change the counting, as section 9 gives. A report without a
marker is not checked.

==========================================  ====================
Report                                      Error kind
==========================================  ====================
begin while the pipe's use is open          5, double begin
begin while the pipe's end of the previous  5, double begin
use is recorded in its slice and the slot
not closed there (early reuse, not counted
up to the pipe's next end)
end while the pipe's use is not open        6, end without begin
end while the pipe's end for the slot is    7, double end
already recorded and the slot not closed
end of an early reuse while the pipe        7, double end
already has an end kept for the next use
(the pipe is excluded from the slot in
its slice until ``rst_n``)
report without a marker while the pipe's    none
use is not open
==========================================  ====================

A second end before the slot closes raises kinds 6 and 7 together. The end
of an early reuse raises no error by itself.

Throughput is one report per pipe per cycle at LANES = 8. With fewer lanes,
pipes share a lane and ``pipe_ready`` falls as the lane arbiter requires. A
slice close and the reuse wait also lower ``pipe_ready`` for a cycle or more.
The Specification, section 5 gives the sustained rate.

5  Command port and results
===========================

Every query is begun by one command. BEGIN_COUNT returns the slot's sum as a
64-bit unsigned word (the 53-bit sum zero-extended). BEGIN_PREDICATE returns 1
when the sum is not zero, else 0. Results are written in the order in which
their commands were accepted, each to the address given with its command.

The commands behave as follows.

==========================================  =====================================
Command                                     Outcome
==========================================  =====================================
op 0 or 1, slot not in flight               accepted, slot in flight from when
                                            the command leaves the command path
                                            until its result is read out
op 0 or 1, slot in flight                   accepted, waits at the head of the
                                            command path until that slot's
                                            result is read out
op 0 or 1, ``cmd_addr[2:0]`` not 0          accepted, error kind 1 with the slot,
                                            written to ``{cmd_addr[47:3], 3'b000}``
op 0 or 1 to a failed slot                  accepted, written in its turn with
                                            the word 0, error kind 3 (section 9)
op 2 or 3                                   accepted and dropped, error kind 0
                                            with ``cmd_slot``
==========================================  =====================================

At most 128 slots are in flight. Reports of a use may arrive before or after
its command. The result is written once the command has reached the head of
the begin order and all four slices have delivered their counts.

The latency of a query is at most 26 clk cycles, when no other query is
closing and the AXI4 port is ready. It is counted in clk edges, from the edge
that accepts the last end marker to the edge at which ``axi_awvalid`` rises.

6  AXI4 write rules
===================

The master follows these rules.

* Each result is exactly one write of one 8-byte beat, with the values of
  section 3.4.
* ``axi_awvalid`` and ``axi_wvalid`` rise together, and each stays high until
  its own handshake. The next write is raised only after both handshakes of the
  previous one.
* Writes are sent in result order, each with CONFIG.awid as it stands when
  the write is loaded for its AW handshake. Writes of two IDs can be
  outstanding together, and their responses may return in any order between
  IDs. A response is paired with the oldest outstanding write whose AWID
  equals its BID, or with the oldest outstanding write where none does.
* At most 8 writes are outstanding. A write is outstanding from its AW
  handshake to its B handshake.
* ``axi_bready`` is 1 whenever the block is out of reset. A response other
  than OKAY raises error kind 4 with the slot of that write. The write is not
  repeated, and the result counts as written.
* ``rst_n`` may be asserted only together with the resets of the AXI4
  interconnect on the write path and of the 32 pipes, and all must overlap for
  at least the minimum length of ``rst_n``. A write in flight is abandoned by
  the block, and a subordinate that kept running would pair later data with a
  stale address.

7  Registers
============

7.1  Access
-----------

The register file is on clk behind the APB bridge. Registers are 32 bits
wide at 12-bit byte offsets. While neither reset is asserted, an access takes
at least two pclk cycles plus the crossing into clk and back, and ends within
7 pclk cycles plus 7 clk cycles, the setup cycle included. At the nominal
clocks that is within 8 pclk cycles, the setup cycle included, and the design
takes at most 7. An offset with bits [1:0] not 0 is unmapped. Reads of unmapped offsets return 0 with ``apb_pslverr`` 0, and
writes to them and to read-only registers are ignored.

7.2  Register map
-----------------

The registers are listed below. LL is LANES in hexadecimal (08 at the planned
size).

=================  ============  ======  =============  ===========================
Offset             Name          Access  Reset          Fields
=================  ============  ======  =============  ===========================
0x000              ID            RO      0x4F5104LL     [31:16] 0x4F51, [15:8] slices
                                                        (4), [7:0] LANES
0x004              CONFIG        RW      0x00000030     [3:0] awid, [7:4] awcache,
                                                        [10:8] awprot, [15:12] awqos
0x008              ERR_STATUS    RW1C    0x00000000     [7:0] flag of error kind k at
                                                        bit k
0x00C              RESULTS       RO      0x00000000     [31:0] AW handshakes, wraps
                                                        at 2^32
0x010              ACTIVITY      RO      0x00000000     [7:0] slots in flight,
                                                        from the BEGIN leaving
                                                        the command path to its
                                                        readout, [11:8] writes
                                                        outstanding
0x014              IRQ_ENABLE    RW      0x00000000     [7:0] enable of error kind
                                                        k at bit k (section 7.4)
0x040 + 4k         ERR_SLOT_k    RO      0x00000000     [6:0] slot, [12:8] global
                                                        pipe, [31] flag k
=================  ============  ======  =============  ===========================

Bits not listed read 0 and ignore writes. A command in the command path, and
a result between its readout and its AW handshake, count in neither field of
ACTIVITY. CONFIG is quasi-static and should be changed only while ACTIVITY
reads 0. A change made with writes in flight takes effect from a later write,
at the latest from the write of the first BEGIN accepted after the CONFIG
write ends.

ERR_SLOT_k (k = 0 to 7) records the first error of kind k that arrives while
flag k is clear or is being cleared in that cycle. Its pipe field is the
global pipe (8s + local pipe of slice s) for kinds 5 to 7 and 0 for the
others. Bit 31 reads flag k. A W1C clears only the flag, and the slot and pipe
fields hold until the next error of the kind is recorded.

7.3  Error kinds
----------------

The error kinds are numbered as follows.

====  =========================  ============  =================================
Kind  Name                       Source        Slot recorded
====  =========================  ============  =================================
0     reserved op                command       ``cmd_slot``
1     unaligned result address   command       ``cmd_slot``
2     early partial              merge         slot of the dropped partial, and
                                               again at the readout of the use
                                               that completes without it
3     failed slot                merge         slot of the dropped partial,
                                               or of the BEGIN written as 0 in
                                               its turn
4     AXI error response         AXI master    slot of that write
5     double begin               slice         report's slot, with its pipe
6     end without begin          slice         report's slot, with its pipe
7     double end                 slice         report's slot, with its pipe
====  =========================  ============  =================================

A marker error changes the results of the recorded slot alone, and only as
section 9 gives. A kind 7 raised by the end of a second early reuse marks
every later result of that slot as short by its pipe's count, until
``rst_n``. A kind 6 has the same lasting effect, since the stray end is kept
as the pipe's end in its slice, so every later use of the slot there is an
early reuse by the pipe (kind 5) and lacks its count, until ``rst_n``.

7.4  Error interrupt
--------------------

``apb_irq`` is a level interrupt for the error flags, added at release 1.1.
It is high while an error kind is both flagged in ERR_STATUS and enabled in
IRQ_ENABLE, that is while ERR_STATUS & IRQ_ENABLE is not 0. At release 1.0
``apb_irq`` did not exist and reads of 0x014 returned 0; no other port,
register, result or latency changed.

ERR_STATUS and IRQ_ENABLE are clk-domain registers, and clk and pclk are
asynchronous, so the condition reaches the pin through three flops:

1. ``irq_request``, a clk flop, takes the condition at every clk edge, so it
   changes at the clk edge after the one at which ERR_STATUS or IRQ_ENABLE
   changed.
2. A two-flop synchronizer on pclk.
3. The ``apb_irq`` flop on pclk, which is 0 while the pclk side is in reset.

``apb_irq`` therefore changes at the 3rd rising pclk edge after
``irq_request`` changes, or at the 4th when that change falls within the
setup window of the first. Counted from the clk edge at which the condition
changes, it rises or falls after one clk cycle and two to three pclk cycles:
10.7 to 15.8 ns at the nominal clocks. A core reset clears ``irq_request``
at the same clk edge as the register file, so after ``rst_n`` the pin falls
two to three pclk cycles after that edge, one clk cycle sooner. A condition that holds for less than
one pclk cycle may not reach the pin. ``apb_irq`` rises in this way when an
error of an enabled kind is flagged, or when a flagged kind is enabled, and
falls in this way when the last enabled flag is cleared by a W1C write, when
the last flagged kind is disabled, and after ``rst_n`` (section 8).

Writes of IRQ_ENABLE take bits [7:0]; bits [31:8] read 0 and ignore writes.
An interrupt handler reads ERR_STATUS, clears the flags it has handled with a
W1C write, and may read ERR_STATUS again: ``apb_irq`` falls within the
latency above once no enabled flag is set.

8  Resets at the ports
======================

``rst_n`` resets the clk domain and ``presetn`` the pclk side of the APB
bridge. Both assert asynchronously at the pin and release through a
synchronizer. The latencies from the pins and the minimum lengths are given in
the Specification, section 11. No port accepts a transfer while the logic
behind it is in reset.

The ports behave as follows during and after a reset.

==============================  ============================================
Port                            Behaviour
==============================  ============================================
pipe_ready, cmd_ready,          0 from the assertion latency until the
axi_bready                      release latency, then 1 when able to accept
axi_awvalid, axi_wvalid         0 from the assertion latency until the first
                                result after release
other AXI4 and data outputs     undefined while their valid is 0
apb_pready during presetn       0 until the pclk side is released
apb_pready, apb_pslverr,        an access that overlaps a core reset ends
apb_prdata during rst_n only    with pslverr 1 and prdata 0, within the
                                bounds given below
registers after rst_n           reset values of section 7.2
apb_irq during presetn          0 from pclk edge 3 until the pclk side is
                                released; from pclk edge 5 it follows the
                                condition of section 7.4 again, so it rises
                                at that edge if an enabled flag is still
                                set, since presetn alone keeps the registers
apb_irq during rst_n            falls two to three pclk cycles after the
                                register file is reset (section 7.4), and
                                stays 0 until an enabled error is flagged
                                after release
==============================  ============================================

An access during a reset of one domain alone ends as follows.

* ``rst_n`` alone. An APB access that starts while the core is in reset, or
  that is in flight when the core enters reset, ends with ``apb_pslverr`` 1
  and ``apb_prdata`` 0. One whose access phase starts while the pclk side
  sees the core in reset has ``apb_pready`` high in its second access cycle,
  three pclk cycles counting setup. One already waiting ends once the
  core-armed synchronizer (two pclk flops) and the ``apb_pready`` flop have
  seen ``cmd_ready`` fall, so ``apb_pready`` rises at the third pclk edge
  after ``cmd_ready`` falls, or at the fourth when the fall lies in the setup
  window of the first. A write ended so may or may not have taken effect
  before the reset, which then clears it. No access is performed twice.
* ``presetn`` alone. The core keeps running and keeps its registers. An
  access in flight is abandoned on the APB side. The core finishes any access
  it has started exactly once, and the pclk side accepts a new access only
  after it has seen the core side idle. An access offered in the first pclk
  cycle after release waits with ``apb_pready`` 0 and then completes normally.
* Both. As ``rst_n`` and ``presetn`` each alone while they overlap. With
  both released together, an access offered in the first pclk cycle after
  release waits with ``apb_pready`` 0 until the bridge runs, and then
  completes normally at the nominal clocks.

The pclk side learns of the core's reset through a two-flop synchronizer on
the core side's armed flop, which falls and rises in the same clk cycles as
``cmd_ready``. An access whose access phase is sampled by one of the first 3
pclk edges after ``cmd_ready`` falls may end either way, and so may one
sampled by one of the first 3 pclk edges after ``cmd_ready`` rises. Because
``cmd_ready`` rises at the 7th clk edge after ``rst_n`` rises (the
Specification, section 11.2), an access set up in the first pclk cycle after
``rst_n`` rises alone always ends with ``apb_pslverr`` 1. An access whose access
phase is sampled later than that window completes normally. At the nominal
clocks the window closes within 8 clk and 3 pclk cycles of ``rst_n`` rising,
about 21 ns, which is the first four pclk cycles.

A command or report offered in the first cycle after ``cmd_ready`` or
``pipe_ready`` rises is accepted and handled normally.

9  Meeting requests
===================

Requests that meet on one address or resource have the outcomes below. Where
the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Reports of one pipe to one slot in consecutive cycles
     - Every report is counted once. The lane forwards its last sum to the
       next report on the same slot, and a later report reads the bank.
   * - Pipes sharing a lane (LANES below 8) on one slot
     - A round-robin arbiter takes one report per cycle. The order between
       pipes is free, and their counts add into one entry.
   * - A slice close read against lane reads
     - The close takes one read cycle of every bank in the slice, and each
       lane holds its read for that cycle. No report is lost. The close
       includes every report of the use, because a pipe's end is recorded only
       after its bank write.
   * - Two or more slots completing in one cycle in a slice
     - Each is closed exactly once, one at a time, in round-robin order. The
       order of their partials is free.
   * - The four slice partials of one slot
     - One is admitted per cycle. The slice order is free and does not change
       the sum.
   * - A result readout against partial admission on the merged-count store
     - The readout's read goes first, and the partial waits one cycle. A slot
       that completes while at the head takes its sum from the accumulator
       output.
   * - A BEGIN's write against a result read on the address table
     - The result read goes first. The BEGIN's write waits one cycle, and its
       queue entry follows the write. No command is lost.
   * - A BEGIN to a slot in flight
     - It is accepted and waits at the head of the command path until that
       slot's result is read out. The path holds four commands, so at most
       three more are accepted behind it before ``cmd_ready`` falls, and they
       wait in order.
   * - Reports of a use against its BEGIN
     - The order is free. Counts that arrive first are kept until the BEGIN
       reaches the head of the begin order.
   * - A begin marker while the same pipe's end for the slot is in the lane,
       or the slot awaits its close in the slice
     - The begin waits at that pipe's skid buffer output until the end is
       recorded or the close read is made. Other pipes of the lane go on.
   * - A begin marker while the same pipe's end for the slot is recorded in
       its slice and the slot does not yet await its close (early reuse)
     - The begin is not held. It raises kind 5 with its pipe and slot, and
       the pipe's reports for the slot up to and including its next end are
       not counted. That end counts toward the next use, which closes without
       the pipe's count. Two uses never mix.
   * - Two pipes of a slice that each reuse a slot early whose close needs
       the other pipe's end (crossed reuse: pipe 1 ends B, pipe 0 ends A,
       then pipe 1 begins B and pipe 0 begins A before either closes)
     - Neither begin waits, both ends are delivered, and both slots close with
       their first use counted in full. Each pipe's second use of its slot
       is not counted in that slice and raises kind 5. Every BEGIN gets its
       result.
   * - A pipe that reuses a slot early twice before the slot closes in its
       slice
     - The end of the second early reuse raises kind 7 with its pipe and
       slot and excludes the pipe from the slot in its slice until
       ``rst_n``. The use that was closing counts the pipe in full. Every
       later use of the slot closes in that slice without the pipe, whose
       begins to the slot are skipped and raise kind 5, so every later
       result of the slot lacks that pipe's count. Nothing waits for the
       pipe, so the block does not hang, two uses never mix, and no other
       slot or pipe is affected.
   * - An end without a begin (kind 6)
     - Kept as the pipe's end in its slice, so every later use of the slot
       there is an early reuse by the pipe (kind 5) and lacks its count, until
       ``rst_n``.
   * - A report without a marker after its pipe's end and before a new begin
     - Outside the protocol, and raises no error. It is never held, so the
       block does not hang. Its count is added once, to the same slot and to
       no other: to the use that the pipe's slice is closing if the report's
       bank write comes no later than the cycle of that slot's close read,
       else to the slot's next use. Which of the two results carries it is
       free for a report sent within a few cycles of the slice's last end,
       and only ``rst_n`` can lose it.
   * - A slice's partial for the next use of a slot before the previous use is
       read out (early partial)
     - Dropped, error kind 2. At the readout of the previous use the slice is
       marked as delivered, so the next use completes without that slice's
       count. Its result is the sum of the partials admitted for it (0 if
       none) and raises kind 2 again at its readout.
   * - A second early partial of one slice for one slot (failed slot)
     - Dropped, error kind 3, and the slot is failed until ``rst_n``. The use
       being accumulated still completes, with the partials of slices not yet
       delivered, and is read out normally. Until that readout a partial of a
       slice already delivered is dropped with kind 3, not kind 2. After that readout every partial
       to the slot is dropped with kind 3, and every BEGIN to it is written in
       its turn with the word 0 and kind 3.
   * - An APB access during a reset
     - As section 8.
   * - Two errors of one kind in one cycle
     - The flag is set once. ERR_SLOT_k takes the error of the lowest slice,
       then of the lowest pipe. Where two merge errors of one kind meet, which
       slot is recorded is free.
   * - A W1C write of a flag against a new error of that kind
     - The flag stays set, and ERR_SLOT_k records the new error. If the kind
       is enabled, ``apb_irq`` stays high without a low cycle, since its
       condition never becomes 0.
   * - A write of IRQ_ENABLE against a new error in the same clk cycle
     - The write and the flag take effect at the same clk edge, and the
       condition of section 7.4 is formed from both new values. A write that
       enables the new error's kind raises ``apb_irq`` once, with the latency
       of section 7.4. A write that disables that kind leaves the flag set in
       ERR_STATUS without raising ``apb_irq`` for it.
   * - A B handshake against a new AW at 8 writes outstanding
     - Whether the new AW is raised in the cycle of that B handshake is free.
       There are never more than 8 outstanding.

The partial arbiter grants in rotation, starting from the slice after the one
it granted last. A partial at the head of its slice's link is therefore
admitted after at most three partials of other slices. A cycle in which a
readout holds the arbiter grants nothing and does not count toward this
bound.

10  Partition ports
===================

Each partition port is a flop inside its partition, and every link between
partitions passes one top station. Pipe links run from the pins to the slices
directly. Each partition port has a budget of 0.45 ns outside the partition,
each way, from the mean clock arrival at the partition's port registers.
Besides the ports below, every partition has clk, a synchronous active-low
rst_n from a top station, scan_en, test_mode, and four scan chains on
scan_in[3:0] and scan_out[3:0].

The slice (``u_slice0`` to ``u_slice3``) has the ports below. Slice s serves
global pipes 8s to 8s+7, and its local pipe i is global pipe 8s+i.

========================  =======  =====  =======================================
Port                      Dir      Width  Meaning
========================  =======  =====  =======================================
pipe_valid, pipe_ready    in, out  8      as the top, for the slice's 8 pipes
pipe_slot                 in       56
pipe_mask                 in       512
pipe_marker               in       16
part_valid, part_ready    out, in  1      partial link to the merge
part_slot, part_count     out      7, 51
err_valid                 out      3      pulses for kinds 5, 6 and 7
err_pipe, err_slot        out      9, 21  3 and 7 bits per kind, lowest local
                                          pipe
========================  =======  =====  =======================================

The merge (``u_merge``) has the ports below. Slice s uses bit s of each part
bus and the s-th field of its wide buses.

========================  =======  =====  =======================================
Port                      Dir      Width  Meaning
========================  =======  =====  =======================================
part_valid, part_ready    in, out  4
part_slot                 in       28     7 bits per slice
part_count                in       204    51 bits per slice
cmd_*                     as top          from the command station
axi_*                     as top          registered in the merge
cfg_aw*                   in       15     awid, awcache, awprot, awqos from
                                          CONFIG, quasi-static
sts_err_valid             out      5      pulses for kinds 0 to 4
sts_err_slot              out      35     7 bits per kind
sts_result                out      1      pulse per AW handshake
sts_inflight              out      8      slots in flight
sts_outstanding           out      4      writes outstanding
========================  =======  =====  =======================================
