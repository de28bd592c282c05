..
   ============================================================================
   runs.rst : table of layout runs
   ============================================================================

======================
Botein-OQA layout runs
======================

Every layout run that decided something is listed below, newest last. Slack
is at the slow corner (SS) in the func mode, from estimated parasitics with
ideal clocks for placement runs, and with the final SPEF for routed runs as
the stage check reads them. Hold is the worst of the slow and fast corners.
Overflow is the count of global-route gcell edges over the router's adjusted
capacity, from the router's log. In every routed run whose log was kept, no
edge was short of real tracks. DRC counts are the router's violations after
detailed routing. Area is the cell area of the placed level. The record of
each run is named in the last column.

========  =========  =========  ========  =========  =========  ========  =====  ===========  ================================
Run       Level      Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)   Record
========  =========  =========  ========  =========  =========  ========  =====  ===========  ================================
synth-1   oqa_slice  synthesis  -39.2     n/r        n/r        n/r       n/r    6,104        001_trial_synthesis
synth-1   oqa_merge  synthesis  +15.9     n/r        n/r        n/r       n/r    2,647        001_trial_synthesis
synth-1   oqa_top    synthesis  -0.2      n/r        n/r        n/r       n/r    459          001_trial_synthesis
place-1   oqa_slice  placement  -86.0     -5,445     n/r        18        n/r    7,248        002_first_placement
place-2   oqa_slice  placement  -99.2     -4,223     n/r        88        n/r    7,241        002_first_placement
place-2   oqa_merge  placement  +40.4     0          -4.9       0         n/r    3,390        002_first_placement
place-2   oqa_top    placement  -356.9    -149,027   n/r        n/r       n/r    n/r          002_first_placement
place-3   oqa_top    placement  -14.5     -433       n/r        n/r       n/r    49,815       002_first_placement
place-4   oqa_slice  placement  -0.1      n/r        -11.8      n/r       n/r    7,241        003_scan_out_paths
place-4   oqa_merge  placement  +2.8      n/r        -3.1       n/r       n/r    3,390        003_scan_out_paths
place-4   oqa_top    placement  -53.4     n/r        +0.9       n/r       n/r    51,939       003_scan_out_paths
place-5   oqa_slice  placement  -81.7     n/r        -12.2      57        n/r    7,477        003_scan_out_paths
place-5   oqa_merge  placement  +36.6     n/r        -2.9       n/r       n/r    n/r          003_scan_out_paths
place-5   oqa_top    placement  -26.7     n/r        +0.2       n/r       n/r    n/r          003_scan_out_paths
place-6   oqa_top    placement  -73.9     n/r        +1.2       n/r       n/r    n/r          003_scan_out_paths
place-7   oqa_slice  placement  +5.0      0          -12.0      56        n/r    7,477        003_scan_out_paths
place-7   oqa_merge  placement  +35.9     0          -9.5       0         n/r    3,492        003_scan_out_paths
place-7   oqa_top    placement  +21.6     0          -2.7       0         n/r    51,939       003_scan_out_paths
route-1   oqa_slice  final      +4.5      0          +9.8       0         0      7,789        004_partition_routing
route-1   oqa_merge  final      +16.7     0          +10.8      0         0      3,561        004_partition_routing
route-2   oqa_slice  placement  -80.8     n/r        -7.4       0         n/r    n/r          005_reuse_skip
route-2   oqa_slice  final      +1.2      0          +9.4       0         0      n/r          005_reuse_skip
route-2   oqa_merge  final      +20.4     0          +9.5       0         0      n/r          006_merge_signoff
route-2   oqa_top    placement  -51.4     -51.4      +13.1      n/r       n/r    73,881       007_top_routing
route-2   oqa_top    routing    -37.6     n/r        -4.8       n/r       10     n/r          007_top_routing
ci-1      oqa_top    routing    -67.8     n/r        -4.8       n/r       10     n/r          007_top_routing
place-8   oqa_slice  placement  -7.6      -12.4      -11.5      0         n/r    7,216        008_slice_lookups
route-3   oqa_slice  final      +21.5     0          +9.7       n/r       0      n/r          008_slice_lookups
place-9   oqa_top    placement  +51.4     0          -11.4      n/r       n/r    n/r          009_top_finish
route-4   oqa_top    routing    n/r       n/r        n/r        n/r       10     n/r          009_top_finish
route-5   oqa_top    final      -8.9      n/r        -20.2      n/r       0      n/r          009_top_finish
place-10  oqa_slice  placement  -2.4      -46.6      -11.2      n/r       n/r    n/r          009_top_finish
place-10  oqa_merge  placement  +37.3     0          -8.8       n/r       n/r    n/r          009_top_finish
route-10  oqa_merge  final      +13.2     0          +11.6      n/r       0      2,915        009_top_finish
route-11  oqa_slice  final      +4.9      0          +6.2       n/r       0      7,561        009_top_finish
place-11  oqa_top    placement  -5.7      n/r        -10.5      n/r       n/r    n/r          009_top_finish
route-11  oqa_top    final      +1.5      0          +0.1       n/r       0      877          009_top_finish
place-12  oqa_top    placement  -38.0     n/r        -10.1      n/r       n/r    n/r          009_top_finish
place-13  oqa_top    placement  +22.1     n/r        -1.6       n/r       n/r    n/r          009_top_finish
route-13  oqa_top    final      +25.5     0          -5.0       n/r       0      n/r          009_top_finish
route-12  oqa_slice  final      +8.0      0          +4.4       774       0      7,557        010_port_buffers
place-14  oqa_top    placement  -3.9      -5.3       +10.0      n/r       n/r    n/r          010_port_buffers
route-14  oqa_top    final      +33.3     0          +10.4      1         0      1,079        010_port_buffers
place-15  oqa_top    placement  -1.7      n/r        +9.7       n/r       n/r    n/r          010_port_buffers
route-15  oqa_top    final      +62.0     0          +10.4      0         0      1,075        010_port_buffers
route-16  oqa_merge  final      +15.8     0          +8.5       128       0      n/r          011_closure
route-17  oqa_slice  final      +1.9      0          +6.5       686       0      n/r          011_closure
route-18  oqa_slice  final      +4.0      0          +2.3       612       0      n/r          011_closure
route-19  oqa_slice  final      +3.1      0          +2.5       612       0      n/r          011_closure
route-20  oqa_slice  final      +6.7      0          +5.8       604       0      n/r          011_closure
route-20  oqa_merge  final      +13.6     0          +9.6       84        0      n/r          011_closure
route-20  oqa_top    final      +35.8     0          +10.9      0         0      n/r          011_closure
route-21  oqa_slice  final      +2.4      0          +3.1       1,531     0      n/r          011_closure
route-22  oqa_slice  final      -4.3      n/r        +2.5       1,142     0      n/r          011_closure
route-24  oqa_slice  final      -1.5      n/r        +0.7       1,142     0      n/r          011_closure
place-25  oqa_slice  placement  -32.6     n/r        -7.4       n/r       n/r    n/r          011_closure
place-25  oqa_merge  placement  +37.3     0          -8.8       n/r       n/r    n/r          011_closure
place-25  oqa_top    placement  +1.3      0          +10.3      n/r       n/r    n/r          011_closure
route-25  oqa_slice  final      -4.7      -9.2       +3.0       1,142     0      8,364        011_closure
route-25  oqa_merge  final      +10.6     0          +11.5      84        0      2,911        011_closure
route-25  oqa_top    final      +42.1     0          +12.7      0         0      1,050        011_closure
route-28  oqa_slice  final      +5.0      0          +0.8       1,002     0      n/r          012_slice_closure
route-29  oqa_slice  final      +5.0      0          +1.0       1,002     0      8,352        012_slice_closure
route-29  oqa_top    final      +57.9     0          +11.8      0         0      n/r          012_slice_closure
route-30  oqa_top    final      +55.7     0          +10.2      0         0      n/r          012_slice_closure
base-1    oqa_top    final      +55.7     0          +10.2      0         0      1,060        016_eco
eco-3     oqa_top    ECO        +6.7      0          +10.2      n/r       0      1,073        016_eco
route-31  oqa_slice  final      -2.3      n/r        -0.9       n/r       0      n/r          017_power
route-31  oqa_merge  final      +8.6      0          +7.4       n/r       0      n/r          017_power
route-32  oqa_slice  final      +5.2      n/r        +0.9       n/r       0      n/r          017_power
route-32  oqa_merge  final      +9.3      0          +12.1      61        0      2,997        017_power
route-33  oqa_slice  final      -10.1     n/r        -1.7       n/r       0      n/r          017_power
route-34  oqa_slice  final      -2.9      -2.9       +3.2       530       0      8,442        017_power
base-2    oqa_top    final      +55.7     0          +10.2      0         0      1,060        017_power
eco-4     oqa_top    ECO        +6.7      0          +10.2      n/r       0      1,073        017_power
route-35  oqa_merge  final      +5.2      0          +13.2      75        0      3,042        018_write_responses
route-36  oqa_merge  final      +11.9     0          +11.2      154       0      3,055        018_write_responses
route-37  oqa_merge  final      +11.7     0          +2.7       146       0      3,039        018_write_responses
base-3    oqa_top    final      +55.7     0          +10.2      0         0      1,060        018_write_responses
eco-5     oqa_top    ECO        +6.7      0          +10.2      n/r       0      1,073        018_write_responses
route-38  oqa_slice  final      -3.0      -3.0       +3.2       530       0      8,441        019_slice_window
base-4    oqa_top    final      +55.7     0          +10.2      0         0      1,060        019_slice_window
eco-6     oqa_top    ECO        +6.7      0          +10.2      n/r       0      1,073        019_slice_window
========  =========  =========  ========  =========  =========  ========  =====  ===========  ================================

In the table, n/r means that the figure was not read for that run. The
router's logs of routed runs before route-12 were not kept, so their
overflow is n/r. Run
ci-1 is the landing script's own run on a clean checkout (with the H-tree's
supplies connected, which moved the top's estimate). Run flat-1 is the flat timing of the 13:02 layouts and signoff-1 the first whole
sign-off run of the merge; their records are 007_top_routing and
006_merge_signoff. From route-10 on, the final figures are read with the
constraints read again on the final SPEF, as sign-off reads them, and the
top's area is its own cells alone. Runs flat-2 and flat-3 are the flat
timing of the partitions' route-10 and route-11 layouts with the top's
route-11 and route-13 (record 009), and flat-4 and flat-5 that of the slice's
route-12 and the merge's route-10 with the top's route-14 and route-15
(record 010). Runs flat-6 and flat-7 are the flat timing of route-20 and
route-25 of all three levels (record 011). Route-16 of the slice reproduced
route-12, and route-23 of the slice, a step toward route-24, is not listed.
Runs flat-8 and flat-9 are the flat timing of the slice's route-29 and the
merge's route-25 with the top's route-29 and route-30, and cells-9 the cell
count of the latter (record 012). Route-29 of the top was laid out anew
from its netlist on the slice's route-29 views, and route-30 of the top ran
its routing and final stages again with the scan-enable repair. Run
release-1 is release 1.0, built from a clean checkout; it rebuilt those
layouts file for file (record 013). Runs top-ir4, drop-probe-1 and
views-release-1 made no layout. They are the drop check run again on the
top's route-30, the probe of that check's strap model on the same layout,
and the hand-off views of the release checkout (record 014). Run proof-1
is the proof that slice mutant 97 changes no lane port in function mode
(record 015). Run base-1 is the top laid out from release 1.0's committed
netlist, equal to route-30 file for file, and eco-3 the ECO stage of release
1.1 on it, with its stage check. Runs signoff-top-7, record-top-1, flat-10,
cells-10 and drop-6 judge eco-3, and release-4 is release 1.1, built from a
clean checkout; release-2 and release-3 were stopped before their verdicts
(record 016). Runs table-1 and counts-1 are the power analysis of release
1.1 before any change. Route-31 to route-34 lay out the partitions of
release 1.2: route-31 with the pins that the pin placer chose for the new
netlists, which moved, route-32 with every pin placed from release 1.1's
LEF, route-33 and route-34 two changes of the slice's lane branches, of
which route-34 is kept; the slack of route-31 to route-33 is the flow's own
last reading, not the stage check's. Base-2 and eco-4 are the top rebuilt
with release 1.1's partition views, equal to route-30 and eco-3 file for file,
with the new partitions' GDS in its own. Runs signoff-slice-7,
signoff-merge-8, record-top-2, flat-11, cells-11, drop3-1, drop-7, power-1,
views-2, proof-2 and proof-3 judge them, and base-views-1 rebuilt release
1.1's partition views from their commit. Run release-5 is release 1.2, built
from a clean checkout of commit 14e5f27; it rebuilt these layouts file for
file (record 017). Route-35 to route-37 lay out the merge whose AXI writer
pairs responses by ID: route-35 with an outline sized from its cells, which
grew past release 1.1's, route-36 with release 1.1's outline, and route-37,
which is kept, with one buffer at its test_mode pin. Base-3 and eco-5 are the
top rebuilt from the same inputs as base-2 and eco-4, with the same stage
checks. Runs signoff-merge-9 and signoff-merge-10 judge route-35 and
route-36, and signoff-top-8 and signoff-top-9 the top on them, both stopped
once they failed. Runs signoff-slice-8, signoff-merge-11 and record-top-3
judge route-34, route-37 and eco-5 with the bench before its axi run took the
ID cases, and signoff-slice-9, signoff-merge-12, record-top-4, flat-12,
cells-12, drop3-2, drop-8, power-2, views-3 and proof-4 with the bench as it
stands, and ci-15 is the landing script on a clean checkout of that build
(record 018). Route-38 is the slice laid out again with its two earliest
tree leaves resized by the clock ECO, which brings its tree inside the
partition window, and base-4 and eco-6 are the top rebuilt from the same
inputs as base-3 and eco-5, with the same stage checks, and the slice of
route-38 in its GDS. Runs signoff-slice-10, record-top-5, flat-13, cells-13,
drop3-3, drop-9, power-3 and views-4 judge them, and ci-16 is the landing
script on a clean checkout of that build (record 019).
