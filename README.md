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
slice, +37.3 ps in the merge and +22.1 ps at the top, within the 37 ps of the
specification. After routing every level meets setup at SS and hold at FF
except 5.0 ps of hold at the top's pipe inputs, read against the slices'
timing views; flat timing of all levels meets both. The partitions' clock
trees meet their latency window, while the banks' advance over their lanes
does not. The slice's whole sign-off run on its present layout passes every
check but its static drop (0.330% against 0.3%); the top's first whole run
leaves its drop (8.33% against 1.7%), the pipe links' hold at FF (-5.4 ps)
and the buffers at its ports open, and its DRC check had not finished when
these figures were taken. The merge's whole runs were made on an earlier
layout. Every open item stands in `signoff/pending` with its figure,
and the verdicts are in `runs/009_top_finish.rst` and `runs/signoff.csv`.

## Targets and results

The table gives each target of the specification beside the figure measured
and the run that gave it (`runs/runs.rst` lists the runs and
`runs/009_top_finish.rst` describes the latest ones).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement | within 37 ps (5%) | slice -2.4 ps, merge +37.3 ps, top +22.1 ps | place-10, place-13 |
| Setup at SS, 5% OCV, 22 ps uncertainty, 740.7 ps | met | slice +4.9 ps, merge +13.2 ps, top +25.5 ps (routed, final SPEF) | route-11, route-10, route-13 |
| Hold at SS and FF, 8 ps uncertainty | met | slice +6.2 ps, merge +11.6 ps at FF; top -5.0 ps at FF on about 70 pipe inputs | route-11, route-10, route-13 |
| Throughput | 4 x LANES a cycle, at least 3.96 a lane | 31.988 reports a cycle at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid` | 26 cycles | 20 cycles | bench run `latency` |
| Cells | about 260,000 as placed | 55,186 a slice, 19,614 merge, 6,488 top after routing (246,846 in all) | flat-3 cell check |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 434.160 x 289.440 um (1.5000), 62.0% | place-13 |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | held by every level's flow | floorplan check |
| Insertion delay across both levels | 640 ps | 500.4 to 542.2 ps at SS | flat-3 |
| Skew across both levels | 120 ps | 41.8 ps at SS, 35.8 ps at FF | flat-3 |
| H-tree tap spread | 15 ps at SS and FF | 6.6 ps at SS, 6.4 ps at FF | flat-3 |
| Hold on cross-partition paths | met | met, +4.9 ps at FF (flat) | flat-3 |
| Partition latency window | 270 to 320 ps at SS | slice 277.6 to 313.0 ps, merge 283.6 to 298.9 ps | route-11, route-10 |
| Port registers to their mean | 25 ps | slice 12.2 ps, merge 5.5 ps | route-11, route-10 |
| Bank clock 0 to 20 ps ahead of its lane | met | slice -19.8 to +29.3 ps, merge -7.0 to +3.7 ps | route-11, route-10 |
| Hold buffers | under 7% of cell area | slice 3.91%, merge 1.78%, top 3.24% | flat-3 |
| SLVT share | at most 28% of cells | slice 5.97%, merge 0.73%, top 9.99% | flat-3 |
| Static IR drop | 1.7% top, 0.3% partition | merge met on both nets; slice 0.330% on VDD (VSS met); top 2.93% on VDD and 8.33% on VSS | merge_ir4, signoff-slice-2, signoff-top-1 |
| Mutants | 26 of 30, 14 of 20 | slice 29/30 and 19/20, merge 29/30 and 20/20, top 30/30 and 20/20 | function-2 |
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
