# Riohacha-PWP

Riohacha-PWP is the pixel wave packer of a tile-based mobile GPU's shader core. It takes up to two 2x2 quads a
cycle from the rasterizer, holds each quad until no earlier quad has a tile-buffer write pending on its pixels,
fetches the quad's colors from the tile buffer and packs ready quads into 32-lane warps for the shader. It runs at
850 MHz on ASAP7 as eight identical hardened slices (`pwp_slice`) under one top level (`pwp_top`), with 48 register
files, in an L-shaped outline around the tile buffer.

**Status: not signed off.** The slice gives SIGNOFF PASS (signoff-slice-07). The top does not: its eastern arm holds
transposed slices, whose rotated cells the kit's DRC deck rejects and whose pins the router cannot reach cleanly
(review finding I5 in [doc/design_review.rst](doc/design_review.rst)). Every open item is listed in
`signoff/pending` with its figure, and the table below gives each target with the run that measured it.

![Routed top level](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column, listed in [runs/index.rst](runs/index.rst) with their
commits. The layouts are slice-05 and top-16, built from a clean build folder, the top with its hold ECO of 38c956e; the sign-off runs were made again on 31b003b for the testbench's new directed steps. Register-file timing
rests on a typical-only view with a 10% derate, so those paths are estimates.

| Target | Specification | Slice | Top | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 850 MHz, slack at least 0 | +71.9 ps | +45.1 ps; flat +51.4 ps | signoff-slice-07, signoff-top-05, checks-04 |
| Hold at FF | slack at least 0 | +12.5 ps | +10.7 ps; flat +10.8 ps | signoff-slice-07, signoff-top-05, checks-04 |
| Scan shift, 100 MHz | slack at least 0 | +8.21 ns setup, hold met | +7.82 ns setup, +10.7 ps hold; flat +7.79 ns, +10.8 ps | signoff-slice-07, signoff-top-05, checks-04 |
| Scan shift simulation | every bit of every chain | 4 chains, 0 wrong bits | 36 chains, 0 wrong bits | make check-scan-shift on top-16 with its ECO |
| Uncertainty and port budgets | 35/8 ps; 530, 410, 590, 1180 ps | in the constraints, checked | in the constraints, checked | signoff-slice-07, signoff-top-05 |
| Core-domain skew through the hierarchy | at most 100 ps | 26.3 ps within the slice | 46.7 ps at SS, 42.3 ps at FF, flat | signoff-slice-07, checks-04 |
| SLVT share | at most 35% | 4.9% | 5.3% | make check-targets on top-16 with its ECO |
| Slice utilization, routed | 53% | 51.1% | -- | make check-targets on top-16 |
| Channels between slices | at most 12 um | -- | 8.64 um | make check-targets on top-16 |
| Static IR drop | 3% per rail, 1.0% slice and 2.0% top | 0.87% | 2.15% VDD, 2.16% VSS at the eastern slices' pins | signoff-slice-07, signoff-top-05 |
| Manufacturability rules | zero violations | 0, 0, 0 | 0, 0, 0 | make check-rules on top-16 with its ECO |
| Router violations, DRC, LVS | none | 0, pass, pass | 36,514 markers, DRC fails on the rotated cells, 473 shorts | signoff-slice-07, signoff-top-05 |
| Synchronized resets timed as ordinary paths | slack at least 0 | -- | +262.4 ps setup at SS, +46.6 ps hold at FF, worst of three | checks-04 (flat) |
| Unknown control outputs after reset | none | -- | 0 of 437 core and 430 AXI checks | make check-four-state |
| Quads accepted, hazard-free workload | at least 1980 per 1000 cycles | -- | 1999 | signoff-top-05 bench |
| Cycles per warp x100 | at most 404 | -- | 400 | signoff-top-05 bench |
| Narrow primitive with completions returning | two quads per cycle | -- | 1160 per 1000 cycles | make check-narrow-sustained (checks-04) |
| Quad latency to the tile-buffer request | at most 10 cycles | -- | 6 cycles | bench, all runs |
| Coverage | 90% of lines and branches | 100% lines, 98.2% branches | pass | signoff-slice-07, signoff-top-05 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 26 of 30, 20 of 20 | signoff-slice-07, signoff-top-05 |
| Cells at synthesis | plan 22,000 and 15,000 | 13,134 | 22,800 | signoff-slice-07, signoff-top-05 |

The slice comes out at about 13,100 cells and the top's own logic at about 22,800, against the plan's 22,000 and
15,000: the queue depth is at the end of its range (48), and the design was not padded. The whole block is about
128,000 cells at synthesis, not 191,000.

The slice's one surviving mutant holds the dispatch's head-valid flag at 1. With the queue empty it only starts a
scoreboard read whose result nothing uses, so no pin of the slice changes, and no test can catch it. The argument is
in [runs/signoff-slice-06.rst](runs/signoff-slice-06.rst). The top's four survivors are equivalent at its ports in the
same way, as [runs/signoff-top-02.rst](runs/signoff-top-02.rst) explains.

## RTL freeze

The RTL is frozen at 66de1b9 with the outlines of both levels, as the specification's section "RTL freeze" gives
them: the slice is a rectangle of 153.36 x 60.48 um, and the top an L in a square of 469.08 um with a notch of
310.32 um at its northeast corner. An RTL change now needs a reason from a report, a review finding or a failing
test, and none has been made since.

## Using the repository

You need the tools installed on this machine: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and Rumur for the protocol models. The build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: runs `.ci/run`, the continuous-integration run of about 20 minutes |
| `make place` | Both levels through placement, with pictures |
| `make handoff` | Both levels to GDS, with LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level and the project's own checks |
| `make checks` | The project's own checks on the routed levels (see [doc/signoff.rst](doc/signoff.rst)) |
| `make model` | The protocol models, outside CI |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review record
- [doc/signoff.rst](doc/signoff.rst): the project's own checks
- [runs/index.rst](runs/index.rst): the run table and the records of the runs that decided something
- [tb/README.rst](tb/README.rst) and [model/README.rst](model/README.rst): the testbench and the protocol models
