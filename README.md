# Riohacha-PWP

Riohacha-PWP is the pixel wave packer of a tile-based mobile GPU's shader core. It takes up to two 2x2 quads a
cycle from the rasterizer, holds each quad until no earlier quad has a tile-buffer write pending on its pixels,
fetches the quad's colors from the tile buffer and packs ready quads into 32-lane warps for the shader. It runs at
850 MHz on ASAP7 as eight identical hardened slices (`pwp_slice`) under one top level (`pwp_top`), with 48 register
files, in an L-shaped outline around the tile buffer.

**Status: not signed off.** The sign-off command does not yet give SIGNOFF PASS at either level. Every open item is
listed in `signoff/pending` with its figure, and the table below gives each target with the run that measured it.

![Routed top level](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column, listed in [runs/index.rst](runs/index.rst) with their
commits. Register-file timing rests on a typical-only view with a 10% derate, so those paths are estimates.

| Target | Specification | Slice | Top | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 850 MHz, slack at least 0 | +71.9 ps (signoff-slice-03) | -96.2 ps | signoff-slice-02, signoff-top-01 |
| Hold at FF | slack at least 0 | +11.5 ps | -3.3 ps (func), -74.3 ps (shift, reset port) | signoff-slice-02, signoff-top-01 |
| Scan shift, 100 MHz | slack at least 0 | +8.25 ns setup | met in setup | signoff-slice-02, signoff-top-01 |
| Uncertainty and port budgets | 35/8 ps; 530, 410, 590, 1180 ps | in the constraints, checked | in the constraints, checked | signoff-slice-02, early-top-01 |
| Core-domain skew through the hierarchy | at most 100 ps | 27.3 ps within the slice | 41.0 ps flat, estimate | signoff-slice-02, flat check on top-02 |
| SLVT share | at most 35% | 2.2% | 2.5% | make check-targets on top-13 |
| Slice utilization, routed | 53% | 51.2% | -- | signoff-slice-02 |
| Channels between slices | at most 12 um | -- | 8.64 um | make check-targets on top-13 |
| Static IR drop | 3% per rail, 1.0% slice and 2.0% top | 0.87% | 2.34% | signoff-slice-02, signoff-top-01 |
| Manufacturability rules | zero violations | 0, 0, 0 | 37 padding, 31 clock layer, 0 reserved track | make check-rules on top-13 |
| Router violations, DRC, LVS | none | 0, pass, pass | 17,348, --, 677 shorts | signoff-slice-02, top-13, signoff-top-01 |
| Quads accepted, hazard-free workload | at least 1980 per 1000 cycles | -- | 1999 | signoff-top-01 bench |
| Cycles per warp x100 | at most 404 | -- | 400 | signoff-top-01 bench |
| Narrow primitive with completions returning | two quads per cycle | -- | 1136 per 1000 cycles | make check-narrow-sustained |
| Quad latency to the tile-buffer request | at most 10 cycles | -- | 6 cycles | bench, all runs |
| Coverage | 90% of lines and branches | 100% lines, 98.2% branches | pass | signoff-slice-02, function-top-01 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 26 of 30, 20 of 20 | signoff-slice-03, function-top-03 |
| Cells at synthesis | plan 22,000 and 15,000 | 13,134 | 22,927 | signoff-slice-02, synth-top-02 |

The slice comes out at about 13,100 cells and the top's own logic at about 22,900, against the plan's 22,000 and
15,000: the queue depth is at the end of its range (48), and the design was not padded. The whole block is about
128,000 cells at synthesis, not 191,000. The RTL is not frozen yet, because the top's setup miss on the slices' ready
pulses and its reset crossings still call for RTL changes, and the outline of the top stays open with its routing.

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
