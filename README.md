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

TARGETS_TABLE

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
