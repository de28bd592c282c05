# Botein-OQA

Botein-OQA is the occlusion and sample-count query accumulator of a desktop
GPU's raster back end, one instance per raster engine. Thirty-two pixel pipes
send quad coverage reports (a 7-bit query slot, a 64-bit sample mask and a
begin/end marker). Four slice partitions count the set bits of every mask into
a partial per pipe and slot in their own 1R1W banks, close a slot once all
eight of their pipes have ended it, and pass the partial to the merge
partition, which sums the four slices and writes one 64-bit result per query
over an AXI4 write port in the order in which the queries were begun. The
design is built in ASAP7 for a 1.35 GHz core clock, with 34 SRAM macros, and
is hardened in three levels: the top (`oqa_top`), the slice (`oqa_slice`,
placed four times) and the merge (`oqa_merge`).

![Routed top level](runs/pictures/oqa_top_finish_cells.png)

The design is **not signed off**. Every level is synthesized at full size,
placed on its designed floorplan, routed with no router violation and carried
to GDS and SPEF. After placement the worst setup slack at SS is -2.4 ps in the
slice, +37.3 ps in the merge and -1.7 ps at the top, within the 37 ps of the
specification. After routing every level meets setup at SS and hold at FF,
and flat timing of all levels meets both. The partitions' clock trees meet
their latency window, while the banks' advance over their lanes does not.
The slice (signoff-slice-3) and the merge (signoff-merge-5) each end their
whole sign-off run on their present layout in SIGNOFF PASS. The top's whole
run (signoff-top-3) ends in SIGNOFF OPEN: it passes 27 checks, among them
timing, ports, crossings, bench, mutants and LVS, and leaves two open. Its drop check, which puts each partition's current at the
middle of its straps, reads 3.81% on VDD and 4.33% on VSS against 1.7%; the
project's own analysis with that current spread along the straps reads
0.436% and 0.420% (`make top-drop`), so the row is held as a tool item. Its
DRC check finds 6 markers of one spacing rule inside the merge's routing.
Every open item stands in `signoff/pending` with its figure, and the
verdicts are in `runs/010_port_buffers.rst` and `runs/signoff.csv`.

## Targets and results

The table gives each target of the specification beside the figure measured
and the run that gave it (`runs/runs.rst` lists the runs and
`runs/010_port_buffers.rst` describes the latest ones).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement | within 37 ps (5%) | slice -2.4 ps, merge +37.3 ps, top -1.7 ps | place-10, place-15 |
| Setup at SS, 5% OCV, 22 ps uncertainty, 740.7 ps | met | slice +8.0 ps, merge +13.2 ps, top +62.0 ps (routed, final SPEF) | route-12, route-10, route-15 |
| Hold at SS and FF, 8 ps uncertainty | met | slice +4.4 ps, merge +11.6 ps, top +10.4 ps, all at FF | route-12, route-10, route-15 |
| Throughput | 4 x LANES a cycle, at least 3.96 a lane | 31.988 reports a cycle at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid` | 26 cycles | 20 cycles | bench run `latency` |
| Cells | about 260,000 as placed | 55,008 a slice, 19,614 merge, 9,174 top after routing (248,820 in all) | flat-5 cell check |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 434.160 x 289.440 um (1.5000), 62.4% | place-15 |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | held by every level's flow | floorplan check |
| Insertion delay across both levels | 640 ps | 498.4 to 550.6 ps at SS | flat-5 |
| Skew across both levels | 120 ps | 52.2 ps at SS, 35.1 ps at FF | flat-5 |
| H-tree tap spread | 15 ps at SS and FF | 5.4 ps at SS, 4.9 ps at FF | flat-5 |
| Hold on cross-partition paths | met | met, +22.7 ps at FF (flat) | flat-5 |
| Partition latency window | 270 to 320 ps at SS | slice 275.8 to 314.1 ps, merge 283.3 to 298.5 ps | route-12, route-10 |
| Port registers to their mean | 25 ps | slice 11.7 ps, merge 5.5 ps | route-12, route-10 |
| Bank clock 0 to 20 ps ahead of its lane | met | slice -10.3 to +37.8 ps, merge -7.1 to +3.7 ps | route-12, route-10 |
| Hold buffers | under 7% of cell area | slice 3.79%, merge 1.78%, top 3.84% | flat-5 |
| SLVT share | at most 28% of cells | slice 6.30%, merge 0.73%, top 8.42% | flat-5 |
| Static IR drop | 1.7% top, 0.3% partition | slice and merge met on both nets; top 3.81% on VDD and 4.33% on VSS in the sign-off check, 0.436% and 0.420% with partition current spread along the straps | signoff-slice-3, signoff-merge-5, signoff-top-3, drop-3 |
| Mutants | 26 of 30, 14 of 20 | slice 30/30 and 19/20, merge 29/30 and 20/20, top 30/30 and 20/20 | signoff-slice-3, signoff-merge-5, signoff-top-3 |
| Coverage | 90% of lines and branches | 100% of both at every level | sign-off coverage check |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst` (synthesis, the router, the simulators
and the equivalence checker), with OpenROAD-flow-scripts in `$FLOW_HOME`, the
ASAP7 platform, Verilator, OpenROAD and KLayout. `build/` holds every result and
is never committed.

| Command | What it does |
|---|---|
| `make test` | the test command: the testbench at LANES = 8 (eleven runs), then at LANES = 4 and 3 |
| `make model` | the Murphi models of the slot protocol and the lane pipeline (outside CI; installs the model checker) |
| `make synth` | synthesis of every level at full size |
| `make layout` | every level to its final stage: partitions side by side, their abstracts, then the top |
| `make views` | the hand-off views of every level under `build/views` |
| `make xcheck` | the four-state reset check: no control output unknown after reset, at every level |
| `make scan-sim` | a pattern shifted through every scan chain of the routed netlists |
| `make power-sources` | writes the bump feed points of the top's drop check from the routed top (`check-power-sources` compares them) |
| `make top-drop` | the top's own drop analysis, with each partition's current spread along its straps (`top-drop-selftest` feeds it too few bumps) |
| `make ci` | the landing checks (`.ci/run` calls it) |
| `make signoff` | the layout, the sign-off command at every level, then the project's target scripts |

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, resets and
  the derived sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and their fixes and tests.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: notes for the chip team.
- `runs/runs.rst`: the table of layout runs, with a record of each.
