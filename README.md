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

![Placed top level](runs/pictures/oqa_top_place.png)

The design is **not signed off**. Every level is synthesized at full size and
placed on its designed floorplan; the clock trees, routing, GDS and the
sign-off runs at each level are the next work. Open items stand in
`signoff/pending`.

## Targets and results

The table gives each target of the specification beside the figure measured
on this commit and the run that gave it. Slack figures after placement come
from estimated parasitics with ideal clocks and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 22 ps setup uncertainty | 740.7 ps | placement WNS: slice +5.0 ps, merge +35.9 ps, top +21.6 ps | place-7 (`runs/runs.rst`) |
| Hold at SS and FF, 8 ps uncertainty | met | not yet: -12.0 ps slice, -9.5 ps merge, -2.7 ps top before hold repair | place-7, listed as pending |
| Throughput | 4 x LANES reports a cycle, at least 3.96 a lane | 31.988 at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid` | 26 cycles | 20 cycles | bench run `latency` |
| Cells | about 260,000 as placed | 155,103 synthesized, 175,138 placed instances at LANES = 8 | `runs/001_trial_synthesis.rst` |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 352.944 x 235.440 um (1.4991), 61.5% at floorplan | place-7, floorplan check |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | set so in every level's flow | floorplan check |
| SLVT share | at most 28% of cells | slice 6.9%, top 0.3% after placement | place-7 |
| Insertion delay, skew across levels | 640 ps, 120 ps | not measured (no clock tree yet) | |
| H-tree tap spread at SS and FF | 15 ps | not measured | |
| Hold buffers | under 7% of cell area | not measured | |
| Static IR drop | 1.7% top, 0.3% partition | not measured: the drop check needs a routed layout | pending `oqa_top_ir_at_grid` |
| Boundary hold in flat timing | met | not measured | |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst` (synthesis, the router, the simulators
and the equivalence checker), with OpenROAD-flow-scripts in `$FLOW_HOME`, the
ASAP7 platform, Verilator, OpenROAD and KLayout. `build/` holds every result and
is never committed.

| Command | What it does |
|---|---|
| `make test` | the test command: the testbench at LANES = 8 (eleven runs), then at LANES = 4 and 3 |
| `make model` | the Murphi models of the slot protocol and the lane pipeline (outside CI) |
| `make synth` | synthesis of every level at full size |
| `make layout-place` | synthesis, floorplan and placement of the partitions, their abstracts, then the top |
| `make ci` | the landing checks (`.ci/run` calls it) |
| `make signoff` | the sign-off command at every level |

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, resets and
  the derived sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and their fixes and tests.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: notes for the chip team.
- `runs/runs.rst`: the table of layout runs, with a record of each.
