..
   ============================================================================
   014_drop_model.rst : where the top's drop check loses its drop
   ============================================================================

==================================================
Run 014: where the top's drop check loses its drop
==================================================

The top's drop check was run again on route-30 with the installed command
(version 1.6d, run top-ir4), and read the same figures as signoff-top-6::

    fail drop/VDD: 2.0977 % (at most 1.7), 14.7 mV at u_slice1 (296.448, 226.8)
    fail drop/VSS: 2.4359 % (at most 1.7), 17.1 mV at u_slice3 (295.248, 62.636)

The worst node in each rail is the partition instance itself. The analysis
joins every supply pin rectangle of an instance to one node of the instance
through a 1 milliohm link, and puts the instance's current there, so the
partition's current enters its M5 straps at their middles and reaches the
top's via stacks along 0.12 um of M5.

1  Probe
========

``make top-drop-probe`` (run drop-probe-1, 11 minutes 34 seconds, three
probes side by side at four threads) runs the project's drop analysis with
each partition strap as one rectangle, which is the check's own model, and
cuts the resistance of some layers. Its first row reproduces the check to
within 0.02 points.

=============  ==================================  =========  =========
Probe          Resistance changed                  VDD        VSS
=============  ==================================  =========  =========
one_piece      none                                2.096%     2.417%
m9_widest      M9 x 0.8 (straps at the deck's      2.045%     2.271%
               2.0 um limit)
m8             M8 x 0.01                           1.575%     2.082%
vias           V5, V6 and V7 x 0.01                1.494%     1.940%
m5_half        M5 x 0.5                            1.497%     1.775%
m9             M9 x 0.01                           1.651%     1.492%
m5_third       M5 x 0.333                          1.246%     1.473%
top_metal      M8 and M9 x 0.01                    1.456%     1.343%
m5_v8          M5 and V8 x 0.01                    0.412%     0.271%
=============  ==================================  =========  =========

The limit is 1.7%. Only two kinds of change bring both rails under it in
this model: top metal with almost no resistance, or partition straps three
times as conductive as they are. The first is not buildable, since M8 and M9
straps stop at 2.0 um and the widest M9 gains 0.15 points. The second would
widen every partition strap from 0.12 um to 0.408 um (the next width that
the M5 width table allows past three times), and take 20 of every 50 M5
tracks of the 2.4 um strap pitch where 8 go now, in a slice whose setup
margin at SS is 5.7 ps (signoff-slice-6). With partition straps that conduct
freely (m5_v8) the same model reads 0.41% and 0.27%, which is close to
``make top-drop`` with the straps in 4 um pieces (0.432% and 0.320%,
drop-5). The excess is therefore the model's single entry point on each
strap, and not the top's grid.

2  What the stand-in measures
=============================

The check's current file shows each strap of u_slice3 taking between 1.8 and
2.1 mA at its middle (1.3 to 1.5 mA up into the stack 0.75 um above, the
rest down the strap), not the same share. The analysis gives an instance one
node, puts its whole current there, and joins that node to the middle of
every supply pin rectangle of the instance through 1 milliohm. The straps
of a partition are therefore tied together at their middles, and the
current divides among them as the grid above allows.

``make top-drop`` works the same way with each strap cut into 4 um pieces,
so every piece is tied to that node and the current enters each strap
next to its stacks. Record 010 describes the pieces as spreading the
current along the straps as the rows draw it, which they do not. What the
stand-in leaves out is the drop along each strap between a row and the
nearest stack, which the partition's own check does not count either, since
it feeds each strap over its whole length. By hand, with the slice's 122 mA
a rail over 63 straps of 108 um (18 uA an um) and 3.86 ohm an um of 0.12 um
M5, a strap fed from both ends of a 4.4 um span drops at most
i r p^2 / 8 = 0.17 mV in its middle, 0.02% of the supply.

3  Outcome
==========

The grid is kept as it is, and the drop check stays a tool item in the
pending list, with ``make top-drop`` standing in for it.

The partitions' timing views were read again for the trap of a view written
with several corners loaded. Each is written in a run of its own corner, and
the slice's first clock-to-output arc (part_valid, at the smallest load and
slew) is 384.4 ps in the SS view, 280.4 ps at TT and 222.9 ps at FF (route-29
abstracts), so the fast view does not carry the slow delays.

``make views`` ran on the release checkout of commit dad66c1 after its
release run (run views-release-1, 55 seconds, the layouts being built), and
its check passed all 73 items. Its LEF, Liberty, netlists, SPEF and SDC
equal those that the working build gathers, byte for byte, and its GDS files
differ only in the dates in their headers.
