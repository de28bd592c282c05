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

![Routed top level after the ECO of release 1.1](runs/pictures/oqa_top_eco_cells.png)

The slice and the merge are **signed off**, and the top is not. Every level
is synthesized at full size, placed on its designed floorplan, routed with no
router violation and carried to GDS and SPEF (the slice's route-29 and the
merge's route-25). The slice ends its whole sign-off run in SIGNOFF PASS
(signoff-slice-6), and so does the merge (signoff-merge-7).

Release 1.1 adds one level interrupt for the error flags, `apb_irq`, with its
enable register IRQ_ENABLE at 0x014. The change was made as an ECO on the
routed top of release 1.0: the top's base is laid out from release 1.0's
committed netlist and equals route-30 file for file (base-1), and the ECO
stage patches it with 12 registers and 115 gates, removes 77 gates, adds the
pin above the APB group, and moves no other cell, clock buffer or pin
(eco-3, `runs/016_eco.rst`). The ECO top passes every check of the sign-off
command but one: its drop check, which feeds each partition strap at one
node at its middle, reads 2.10% on VDD and 2.44% on VSS against 1.7% on the
ECO layout as on route-30, where the project's own analysis, with each strap
cut into 4 um pieces so that the current enters it next to its via stacks,
reads 0.432% and 0.318% (`make top-drop`, run drop-6). That analysis leaves
out the drop along a strap between a row and its nearest stack, at most
0.17 mV by hand. The row is held as a tool item, and `make top-drop` stands
in for the check. Run with the straps as one piece, which is the check's own
model, that analysis passes only with partition straps three times as
conductive or top metal without resistance (`make top-drop-probe`, run
drop-probe-1, `runs/014_drop_model.rst`). Flat timing of all three levels
meets setup at SS and hold at FF, every cross-partition path included
(flat-10), and the partitions' clock trees meet their latency window with
every bank 0 to 20 ps ahead of its lane. Every open item stands in
`signoff/pending` with its figure and cause. The slice's one surviving
mutant is proved to change no port in function mode (`make mutant-proof`,
run proof-1).

Release 1.1 was cut from a clean checkout of commit e59626f with
`make signoff SIGNOFF_FLAGS=--release` (run release-4, `doc/release.rst` and
`runs/016_eco.rst`). It rebuilt the same layouts file for file, the ECO
stage included, and its release bars give SIGNOFF PASS for the slice and the
merge and SIGNOFF FAIL for the top on its drop tool item alone; all of the
top's other 30 checks and every target script passed. Release 1.0 (commit
dad66c1, run release-1) is rebuilt from its own commit as `doc/release.rst`
describes.

## Targets and results

The table gives each target of the specification beside the figure measured
and the run that gave it (`runs/runs.rst` lists the runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement | within 37 ps (5%) | slice -32.6 ps (open, own gate), merge +37.3 ps, top +1.3 ps | place-25 |
| Setup at SS, 5% OCV, 22 ps uncertainty, 740.7 ps | met | slice +5.7 ps, merge +11.5 ps, top +10.5 ps | signoff-slice-6, signoff-merge-7, signoff-top-7 |
| Hold at SS and FF, 8 ps uncertainty | met | slice +4.0 ps, merge +10.8 ps, top +10.5 ps, all at FF | signoff-slice-6, signoff-merge-7, signoff-top-7 |
| Throughput | 4 x LANES a cycle, at least 3.96 a lane | 31.988 reports a cycle at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid` | 26 cycles | 20 cycles | bench run `latency` |
| Cells | about 260,000 as placed | 61,443 a slice, 19,702 merge, 9,460 top after its ECO (274,934 in all) | cells-9, cells-10 |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 434.160 x 289.440 um (1.5000), 62.4% | place-25 |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | held by every level's flow | floorplan check |
| Insertion delay across both levels | 640 ps | 503.3 to 544.8 ps at SS | flat-10 |
| Skew across both levels | 120 ps | 41.5 ps at SS, 37.4 ps at FF | flat-10 |
| H-tree tap spread | 15 ps at SS and FF | 6.9 ps at SS, 5.5 ps at FF | flat-10 |
| Hold on cross-partition paths | met | met, +22.5 ps at FF (flat) | flat-10 |
| Setup and hold across all levels | met | setup +6.7 ps at SS, hold +9.8 ps at FF | flat-10 |
| Partition latency window | 270 to 320 ps at SS | slice 276.6 to 316.5 ps, merge 288.1 to 310.0 ps | route-29, route-25 |
| Port registers to their mean | 25 ps | slice 18.9 ps, merge 8.2 ps | route-29, route-25 |
| Bank clock 0 to 20 ps ahead of its lane | met | slice 0.9 to 17.4 ps, merge 9.2 to 18.6 ps at SS | route-29, route-25 |
| Hold buffers | under 7% of cell area | slice 4.16%, merge 2.24%, top 5.97% | cells-9, cells-10 |
| SLVT share | at most 28% of cells | slice 7.43%, merge 1.27%, top 6.40% | cells-9, cells-10 |
| Static IR drop | 1.7% top, 0.3% partition | slice 0.298% VDD and 0.25% VSS, merge 0.257% and 0.185%; top 2.10% on VDD and 2.44% on VSS in the sign-off check (a tool item), 0.432% and 0.318% with the partition straps in 4 um pieces | signoff-slice-6, signoff-merge-7, signoff-top-7, drop-6 |
| Mutants | 26 of 30, 14 of 20 | slice 30/30 and 19/20, merge 30/30 and 20/20, top 30/30 and 20/20; the slice's survivor is proved to change no port in function mode; no top mutant fell in the interrupt's new lines | signoff-slice-6, signoff-merge-7, signoff-top-7, proof-1 |
| Coverage | 90% of lines and branches | 100% of both at every level | sign-off coverage check |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst` (synthesis, the router, the simulators
and the equivalence checker), with OpenROAD-flow-scripts in `$FLOW_HOME`, the
ASAP7 platform, Verilator, OpenROAD and KLayout. `build/` holds every result and
is never committed.

| Command | What it does |
|---|---|
| `make test` | the test command: the testbench at LANES = 8 (twelve runs), then at LANES = 4 and 3 |
| `make model` | the Murphi models of the slot protocol and the lane pipeline (outside CI; installs the model checker) |
| `make synth` | synthesis of every level at full size |
| `make layout` | every level to its final stage: partitions side by side, their abstracts, then the top's base from release 1.0's netlist and its ECO stage |
| `make eco-oqa_top` | the top's ECO stage alone, after checking that the committed patch matches its generator (`eco-patch` writes it again); `check-frozen-except` checks the frozen check's list of changes |
| `make check-base-netlist` | synthesizes the top of release 1.0 again from its commit and compares it with the committed base netlist |
| `make equiv-eco-oqa_top` | equivalence of the ECO top with release 1.0's routed top, all but `apb_irq` and the read of 0x014 (`equiv-eco-selftest` on bad copies) |
| `make compare-views VIEWS_REFERENCE=DIR` | the partitions' views against another set, such as a release's, with the GDS dates masked |
| `make views` | the hand-off views of every level under `build/views`, checked against what the top was built with |
| `make flat-timing` | flat timing of all levels at SS and FF: setup, hold, insertion, skew, taps and cross-partition hold |
| `make xcheck` | the four-state reset check: no control output unknown after reset, at every level |
| `make scan-sim` | a pattern shifted through every scan chain of the routed netlists |
| `make power-sources` | writes the bump feed points of the top's drop check from the routed top (`check-power-sources` compares them) |
| `make top-drop` | the top's own drop analysis, with each partition strap cut into 4 um pieces so that its current enters next to the via stacks (`top-drop-selftest` feeds it too few bumps) |
| `make top-drop-probe` | the same analysis with each strap as one piece, with some layers' resistance cut, to show where that model's drop lies (outside CI) |
| `make mutant-proof` | the proof that the slice's surviving mutant, a bank read in every cycle, changes no lane port in function mode |
| `make ci` | the landing checks (`.ci/run` calls it) |
| `make signoff` | the layout, the sign-off command at every level, then the project's target scripts; `SIGNOFF_FLAGS=--release` runs the release bars |

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, resets and
  the derived sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and their fixes and tests.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: notes for the chip team.
- `doc/release.rst`: releases 1.1 and 1.0, their verdicts and open items,
  and how 1.0 is rebuilt from its commit.
- `runs/runs.rst`: the table of layout runs, with a record of each.
