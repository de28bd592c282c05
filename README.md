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

The slice and the merge are **signed off**, and the top is not. Every level
is synthesized at full size, placed on its designed floorplan, routed with no
router violation and carried to GDS and SPEF (the slice's route-29, the
merge's route-25 and the top's route-30). The slice ends its whole sign-off
run in SIGNOFF PASS (signoff-slice-6), and so does the merge
(signoff-merge-7). The top ends in SIGNOFF OPEN (signoff-top-6) on one item:
its drop check, which feeds each partition strap at one node at its middle,
reads 2.10% on VDD and 2.44% on VSS against 1.7%, where the project's own
analysis, with each strap cut into 4 um pieces so that the current enters
it next to its via stacks, reads 0.432% and 0.320% (`make top-drop`, run
drop-5). That analysis leaves out the drop along a strap between a row and
its nearest stack, at most 0.17 mV by hand. The row is held as a tool item, and
`make top-drop` stands in for the check. Run with the straps as one piece,
which is the check's own model, that analysis passes only with partition
straps three times as conductive or top metal without resistance
(`make top-drop-probe`, run drop-probe-1, `runs/014_drop_model.rst`).
Flat timing of all three levels meets setup at SS and hold at FF, every
cross-partition path included (flat-9), and the partitions' clock trees meet
their latency window with every bank 0 to 20 ps ahead of its lane. Every
open item stands in `signoff/pending` with its figure and cause; the runs
that decided them are described in `runs/011_closure.rst`,
`runs/012_slice_closure.rst`, `runs/014_drop_model.rst` and
`runs/015_mutant_proof.rst`. The slice's one surviving mutant is proved to
change no port in function mode (`make mutant-proof`, run proof-1).

Release 1.0 was cut from a clean checkout of commit dad66c1 with
`make signoff SIGNOFF_FLAGS=--release` (run release-1, `doc/release.rst` and
`runs/013_release.rst`). It rebuilt the same layouts file for file, and its
release bars give SIGNOFF PASS for the slice and the merge, which are signed
off at 1.0, and SIGNOFF FAIL for the top, which is not: under the release bars
the top's drop tool item counts as a failure, and all its other 29 checks
pass. The project's target scripts all passed in that run.

## Targets and results

The table gives each target of the specification beside the figure measured
and the run that gave it (`runs/runs.rst` lists the runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement | within 37 ps (5%) | slice -32.6 ps (open, own gate), merge +37.3 ps, top +1.3 ps | place-25 |
| Setup at SS, 5% OCV, 22 ps uncertainty, 740.7 ps | met | slice +5.7 ps, merge +11.5 ps, top +55.4 ps | signoff-slice-6, signoff-merge-7, signoff-top-6 |
| Hold at SS and FF, 8 ps uncertainty | met | slice +4.0 ps, merge +10.8 ps, top +10.4 ps, all at FF | signoff-slice-6, signoff-merge-7, signoff-top-6 |
| Throughput | 4 x LANES a cycle, at least 3.96 a lane | 31.988 reports a cycle at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid` | 26 cycles | 20 cycles | bench run `latency` |
| Cells | about 260,000 as placed | 61,443 a slice, 19,702 merge, 9,337 top after routing (274,811 in all) | cells-9 |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 434.160 x 289.440 um (1.5000), 62.4% | place-25 |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | held by every level's flow | floorplan check |
| Insertion delay across both levels | 640 ps | 503.3 to 544.8 ps at SS | flat-9 |
| Skew across both levels | 120 ps | 41.4 ps at SS, 37.4 ps at FF | flat-9 |
| H-tree tap spread | 15 ps at SS and FF | 6.8 ps at SS, 5.5 ps at FF | flat-9 |
| Hold on cross-partition paths | met | met, +22.4 ps at FF (flat) | flat-9 |
| Setup and hold across all levels | met | setup +15.5 ps at SS, hold +9.8 ps at FF | flat-9 |
| Partition latency window | 270 to 320 ps at SS | slice 276.6 to 316.5 ps, merge 288.1 to 310.0 ps | route-29, route-25 |
| Port registers to their mean | 25 ps | slice 18.9 ps, merge 8.2 ps | route-29, route-25 |
| Bank clock 0 to 20 ps ahead of its lane | met | slice 0.9 to 17.4 ps, merge 9.2 to 18.6 ps at SS | route-29, route-25 |
| Hold buffers | under 7% of cell area | slice 4.16%, merge 2.24%, top 6.04% | cells-9 |
| SLVT share | at most 28% of cells | slice 7.43%, merge 1.27%, top 6.22% | cells-9 |
| Static IR drop | 1.7% top, 0.3% partition | slice 0.298% VDD and 0.25% VSS, merge 0.257% and 0.185%; top 2.10% on VDD and 2.44% on VSS in the sign-off check (a tool item), 0.432% and 0.320% with the partition straps in 4 um pieces | signoff-slice-6, signoff-merge-7, signoff-top-6, drop-5 |
| Mutants | 26 of 30, 14 of 20 | slice 30/30 and 19/20, merge 30/30 and 20/20, top 30/30 and 20/20; the slice's survivor is proved to change no port in function mode | signoff-slice-6, signoff-merge-7, signoff-top-6, proof-1 |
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
- `doc/release.rst`: release 1.0, its verdicts and open items.
- `runs/runs.rst`: the table of layout runs, with a record of each.
