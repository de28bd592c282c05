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

![Routed top level, the ECO layout of release 1.1 that release 1.2 keeps](runs/pictures/oqa_top_eco_cells.png)

Release 1.2 cuts the block's power, with the function and every target of
release 1.1 held. Every macro clock pin passes a clock gate that opens only
for an access, a lane reads its bank only where the S3 forward does not
supply the word, and the registers that hold sit behind clock gates opened by
every cause of change (`doc/specification.rst`, section 14). Each changed
unit is proved equal to release 1.1's at its ports in function mode (`make
power-proof`). The partitions are laid out again on their floorplans, with
every pin where release 1.1 had it, and the top keeps release 1.1's layout:
its base and ECO stage are built with release 1.1's partition views, equal
route-30 and eco-3 file for file, and the top is judged with the new
partitions' views. At TT in the bench's sustained workload the slice draws
38.1 mW (85.6 at release 1.1), the merge 5.89 mW (20.9) and the top
162.2 mW (367); with the clock running and no work, 8.02, 5.89 and 40.9 mW
(`runs/017_power.rst`).

Since release 1.2 the AXI4 write master pairs each write response with the
oldest outstanding write of its BID, so that error kind 4 names the right
write when CONFIG.awid changes with writes in flight and the responses of two
IDs return out of order (`doc/release.rst`, section 1.6). The merge is laid
out again with release 1.1's outline and pins and one buffer at its
test_mode pin (route-37), and the slice and the top are rebuilt from the same
inputs as before. Flat timing gives the memories the partitions' 10% derate,
and the stage gate holds each listed miss to the figure of its row
(`runs/018_write_responses.rst`). On that build every level passes sign-off
(signoff-slice-9, signoff-merge-12, record-top-4). The clock ECO then sizes
each tree leaf whose registers lie outside the partition latency window,
which brings the slice's tree inside it (route-38,
`runs/019_slice_window.rst`). The slice and the top pass sign-off again on
that build (signoff-slice-10, record-top-5), and the figures below are those
of this build.

All three levels are **signed off** at release 1.2. Release 1.2 was cut from a clean
checkout of commit 14e5f27 with `make signoff SIGNOFF_FLAGS=--release` (run
release-5, `doc/release.rst`), which rebuilt every layout file for file and
gave SIGNOFF PASS for the slice (route-34), the merge (route-32) and the top,
whose layout is release 1.1's (eco-4, equal to eco-3). The top's drop check,
a tool item at releases 1.0 and 1.1, passes at release 1.2's power (0.934%
and 1.085% against 1.7%). Flat timing of all three levels meets setup at SS
and hold at FF, every cross-partition path included (flat-11), and every
bank leads its lane by 0 to 20 ps at SS. Every power target is met (`make check-power`, 9 of 9 items in release-5), and every target script of the release run passed but the slice's latency check, whose earliest flop lay 0.8 ps under the partition window's floor; on the present build that check passes too (route-38). Every open item
stands in `signoff/pending` with its figure and cause.

Release 1.1 (commit e59626f, run release-4) added the error interrupt
`apb_irq` as an ECO on the routed top of release 1.0, and release 1.0 is
commit dad66c1 (run release-1); `doc/release.rst` gives their verdicts and
how each is rebuilt from its commit.

## Targets and results

The table gives each target of the specification beside the figure measured
and the run that gave it (`runs/runs.rst` lists the runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement | within 37 ps (5%) | slice -29.2 ps (open, own gate), merge +18.6 ps, top +1.3 ps | route-38, route-37, place-25 |
| Setup at SS, 5% OCV, 22 ps uncertainty, 740.7 ps | met | slice +5.7 ps, merge +14.7 ps, top +10.5 ps | signoff-slice-10, signoff-merge-12, record-top-5 |
| Hold at SS and FF, 8 ps uncertainty | met | slice +2.7 ps, merge +2.6 ps, top +13.6 ps, all at FF | signoff-slice-10, signoff-merge-12, record-top-5 |
| Power at TT, sustained workload | slice 60 mW, merge 12 mW, top 260 mW | slice 38.1 mW, merge 5.90 mW, top 162.1 mW | signoff-slice-10, signoff-merge-12, record-top-5 |
| Power at TT, idle | slice 20 mW, merge 8 mW, top 100 mW | slice 8.01 mW, merge 5.89 mW, top 40.9 mW | power-3 |
| Throughput | 4 x LANES a cycle, at least 3.96 a lane | 31.988 reports a cycle at LANES = 8 (3.999 a lane) | bench run `workload` |
| Last end marker to `axi_awvalid`, in clk edges from the accepting edge to the rising edge | 26 cycles | 20 with the four slices closing together, 17 with one slice last | bench run `latency` |
| Cells | about 260,000 as placed | 62,233 a slice, 20,913 merge, 9,460 top (279,305 in all) | cells-13 |
| SRAM macros | 34 | 34 (8 a slice, 2 in the merge) | synthesis |
| Outline | 3:2 at 62% | 434.160 x 289.440 um (1.5000), 62.4% | place-25 |
| Channels between partitions | at most 12 um | 2.16 um | floorplan check |
| Routing layers | partitions M1 to M5, top M1 to M7 | held by every level's flow | floorplan check |
| Insertion delay across both levels | 640 ps | 495.2 to 539.5 ps at SS | flat-13 |
| Skew across both levels | 120 ps | 44.3 ps at SS, 44.8 ps at FF | flat-13 |
| H-tree tap spread | 15 ps at SS and FF | 8.0 ps at SS, 5.9 ps at FF | flat-13 |
| Hold on cross-partition paths | met | met, +17.2 ps at FF (flat; an estimate while the memory views are typical only) | flat-13 |
| Setup and hold across all levels | met | setup +6.7 ps at SS, hold +8.0 ps at FF; paths through a memory +31.0 ps and +18.1 ps (estimates while the memory views are typical only) | flat-13 |
| Partition latency window | 270 to 320 ps at SS | slice 271.4 to 314.1 ps, merge 285.0 to 306.0 ps | route-38, route-37 |
| Port registers to their mean | 25 ps | slice 12.8 ps, merge 9.7 ps | route-38, route-37 |
| Bank clock 0 to 20 ps ahead of its lane | met | slice 2.7 to 16.7 ps, merge 8.9 to 16.8 ps at SS, both ports of each bank | route-38, route-37 |
| Hold buffers | under 7% of cell area | slice 4.42%, merge 3.00%, top 5.97% | cells-13 |
| SLVT share | at most 28% of cells | slice 7.11%, merge 2.76%, top 6.40% | cells-13 |
| Static IR drop | 1.7% top, 0.3% partition | slice 0.162% VDD and 0.156% VSS, merge 0.161% and 0.157%, top 0.934% and 1.085% by the sign-off check; with 3 mW more on every SRAM, the same in each partition and 0.432% and 0.281% at the top with the partition straps in 4 um pieces | signoff-slice-10, signoff-merge-12, record-top-5, drop3-3, drop-9 |
| Mutants | 26 of 30, 14 of 20 | slice 30/30 and 20/20, merge 27/30 and 17/20, top 27/30 and 19/20 (survivors listed in `signoff/pending`) | signoff-slice-10, signoff-merge-12, record-top-5 |
| Coverage | 90% of lines and branches | 100% of both at every level | sign-off coverage check |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst` (synthesis, the router, the simulators
and the equivalence checker), with OpenROAD-flow-scripts in `$FLOW_HOME`, the
ASAP7 platform, Verilator, OpenROAD and KLayout. `build/` holds every result and
is never committed.

| Command | What it does |
|---|---|
| `make test` | the test command: the testbench at LANES = 8 (thirteen runs), then at LANES = 4 and 3 (four runs each) |
| `make model` | the Murphi models of the slot protocol and the lane pipeline (outside CI; installs the model checker) |
| `make synth` | synthesis of every level at full size |
| `make layout` | every level to its final stage: partitions side by side with their outlines and pins from release 1.1's LEF, their abstracts, then the top's base from release 1.0's netlist with release 1.1's partition views, and its ECO stage |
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
| `make mutant-proof` | the proof that a lane reading its bank in every cycle (release 1.1's surviving mutant 97) changes no lane port in function mode |
| `make power-proof` | the proofs that every unit changed by release 1.2's clock gating equals release 1.1's at its ports in function mode (the AXI writer its own copy with its gates open), with wrong gate enables that must fail |
| `make irq-damage` | eleven damaged copies of the error interrupt's RTL, each of which must fail the bench (`irq-damage-selftest` on bad damages) |
| `make drop3` | each partition's power and drop with 3 mW more on every SRAM, the partition powers that `make top-drop` uses |
| `make power-extra` | power of the idle window and of the run with the most slot changes at every level; `check-power` holds every figure to the targets in `signoff/power_targets.toml` (`check-power-selftest` on damaged reports) |
| `make power-table`, `make power-counts` | power by unit and kind from the last sign-off runs, and the bench's memory and register activity counted on the RTL |
| `make check-base-views` | lays both partitions of release 1.1 out again from its commit and compares their views with the committed ones that the top is laid out with (about 20 minutes) |
| `make ci` | the landing checks (`.ci/run` calls it) |
| `make signoff` | the layout, the sign-off command at every level, then the project's target scripts; `SIGNOFF_FLAGS=--release` runs the release bars |

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, resets and
  the derived sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and their fixes and tests.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: notes for the chip team.
- `doc/release.rst`: releases 1.2, 1.1 and 1.0, their verdicts and open
  items, and how 1.1 and 1.0 are rebuilt from their commits.
- `runs/runs.rst`: the table of layout runs, with a record of each.
