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

![Routed top level](runs/pictures/oqa_top_route_cells.png)

The design is **not signed off**. Every level is synthesized at full size,
placed on its designed floorplan and routed; the slice and the merge reach
GDS with no router violation and meet setup and hold at SS and FF, while the
top's routing still has 10 router violations and its final stage stops. The
merge's whole sign-off run leaves only its static drop open (0.50% on VDD
against 0.3%), and its figures are recorded in `runs/signoff.csv`; the slice and the top have not
had a whole run yet. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

The table gives each target of the specification beside the figure measured
and the run that gave it (`runs/runs.rst` lists the runs). Figures marked
*estimate* come from estimated parasitics or from partition views taken before
the partitions' final layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty, 740.7 ps | met | slice +1.2 ps, merge +20.4 ps (routed, SPEF); top -67.8 ps on port paths (routed, estimate) | ci-1 |
| Hold at SS and FF, 8 ps uncertainty | met | slice +9.4 ps, merge +9.5 ps at FF (routed); top -4.8 ps at FF on pipe inputs (estimate) | route-2 |
| Throughput | 4 x LANES a cycle, at least 3.96 a lane | 31.988 reports a cycle at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid` | 26 cycles | 20 cycles | bench run `latency` |
| Cells | about 260,000 as placed | 155,103 synthesized at the first synthesis; the slice then grew to about 44,800 with the reuse fix | runs 001, 005 |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 427.680 x 285.120 um (1.5000), 61.9% after placement | floorplan check |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | held by every level's flow | floorplan check |
| Insertion delay across both levels | 640 ps | 499.0 to 547.9 ps at SS (estimate: 13:02 layouts) | flat-1 |
| Skew across both levels | 120 ps | 49.0 ps at SS, 41.6 ps at FF (estimate: 13:02 layouts) | flat-1 |
| H-tree tap spread | 15 ps at SS and FF | 7.6 ps at SS, 6.1 ps at FF (estimate: 13:02 layouts) | flat-1 |
| Hold on cross-partition paths | met | register to register met (+61.4 ps at FF); 6 pipe input ports miss by up to 3.2 ps at FF | flat-1 |
| Partition latency window | 270 to 320 ps at SS | merge met; slice 248.2 to 299.9 ps | route-2 |
| Hold buffers | under 7% of cell area | slice 2.93%, merge 1.59%, top 6.91% | flat-1 |
| SLVT share | at most 28% of cells | slice 11.2%, merge 0.5%, top 21.1% | flat-1 |
| Static IR drop | 1.7% top, 0.3% partition | merge 0.50% VDD at an SRAM clock buffer, VSS met (straps every 2.40 um); slice and top not judged | signoff-2 |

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
