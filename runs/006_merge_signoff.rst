..
   ============================================================================
   006_merge_signoff.rst : first whole sign-off run of the merge
   ============================================================================

==============================================
Run 006: first whole sign-off run of the merge
==============================================

1  Run
======

The sign-off command ran once on the whole merge (``signoff run
signoff/oqa_merge.toml``, run signoff-1, 12:45), on the routed merge of run
004. It passed 19 checks, among them slack, clocks, electrical, sdc,
constrained, exceptions, crossings, routing, grid, placement, macros, drc and
lvs. The lines that failed were::

    FAIL  structure  fail unread_input: ... axi_bid[0] ... axi_bid[3]
                     fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  equiv      fail macros: 1 of 220 macro inputs differ ...: u_command.u_table.u_macro/wd_in[46]
    FAIL  ir         fail drop/VDD: 0.37643 % (at most 0.3)
                     fail drop/VSS: 0.55757 % (at most 0.3), 3.9 mV at bank_clock1680
    FAIL  bench      fail run/test=markers: BENCH FAIL ...

2  Diagnosis and fixes
======================

- Synthesis gave ``scan_out[0]`` and a constant input of the address table one
  tie net. The scan stitch moved the port to its new buffer but left the
  port's name on the tie net, which a netlist reads as the port itself: a
  second driver of the port, and a changed macro input. The stitch now
  renames such a net.
- The response ID is unread because every write uses one ID. It is listed
  under ``[[allow]]`` with that reason.
- The drop in the M1 and M2 rails between M5 straps grows with the square of
  the strap pitch. The merge's straps moved from 3.84 um to 2.40 um, which
  should bring the drop to about 0.39 of its value; this was not yet judged
  again.
- The bench's markers run failed on the reuse rule that was changing at the
  time (run 005); it passes on the present RTL.

3  Second run
=============

The merge was laid out again with the fixes (run route-2) and judged whole
once more (run signoff-2, 13:31). Its verdict was SIGNOFF OPEN: 26 checks
passed, bench, coverage, mutants, gatesim, structure, equiv and rtl among
them, and only the two listed items stayed open::

    OPEN  ir      fail drop/VDD: 0.50186 % (at most 0.3), 3.51 mV at bank_clock1680
    OPEN  record  runs/signoff.csv has no row for oqa_merge
    SIGNOFF OPEN oqa_merge (not signed off): 26 passed; open: ir, record

VSS now passes, but VDD is worse than before, at the store's own clock
buffer. The drop is local to that BUFx16f-class buffer on the thin rails, not
a matter of strap pitch, so the next step is to place the buffer under a
strap or to give it its own rail connection.

=================  =================  =================
Figure             signoff-1          signoff-2
=================  =================  =================
Checks passed      19                 26
Drop on VDD        0.376%             0.502%
Drop on VSS        0.558%             met
Setup slack        +18.5 ps           +24.6 ps
Hold slack         +10.7 ps           +9.9 ps
=================  =================  =================

4  Not checked
==============

The slice and the top have had no whole sign-off run yet.
