..
   ============================================================================
   002_first_placement.rst : first placement of every level
   ============================================================================

======================================
Run 002: first placement of the levels
======================================

1  Slice
========

The first slice run used the platform's macro halo of 10 um. Its soft
blockages took most of each lane channel between bank pairs, cells filled 88%
of the rows left free and the run stopped in a script. The halo is now
1.08 um, four rows, which keeps the taps of the rows beside the banks
(place-1: WNS -86.0 ps, TNS -5,445 ps, 18 gcell edges short).

Moving the slice's scan pins to the west end of its inner edge (place-2) left
WNS at -99.2 ps, with congestion at the channel mouths beside the bank row (88
gcell edges short). The worst paths ran from the lanes' S3 slot registers
through the tracker's protocol lookups into the error port::

    Startpoint: g_lane[3].u_lane.s3_slot[0]
    Endpoint:   u_error_port.err_slot[9]
    -85.3   slack (VIOLATED)

The committed RTL already registered the per-pipe error flags ahead of the
pick, yet the placed netlist had no such register. The layout rules copied
the netlist into the flow and marked it as old, so that the flow never
rebuilt its own synthesis, and with it every later stage was kept too. Runs
place-1 and place-2 of the slice therefore placed an older netlist. The layout
rules now compare the netlist and constraints by content and remove every saved
stage when either differs (place-4 onwards).

2  Merge
========

The merge placed at +40.4 ps with no congestion on its first run.

3  Top
======

The first top run (place-2) missed by 356.9 ps. Port buffers landed in the
band, so the pipe nets ran about 90 um up to the band and back to the slice
pins through up to seven buffers. Every partition registers its ports, so no
top port gets a buffer now (``DONT_BUFFER_PORTS``). The next run missed by
25.7 ps on ``scan_out`` of ``u_slice3``, which must meet 30% of the clock in
the func mode, and place-3 missed by 14.5 ps on the ``cmd_valid`` enable of 56
command-station flops. The station's spare entry now follows its input while
empty, so ``cmd_valid`` drives only the valid logic.

4  Not checked
==============

These runs used estimated parasitics and ideal clocks. Hold, the clock tree
and routing were not run.
