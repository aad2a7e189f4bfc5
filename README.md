# Riohacha-PWP

Riohacha-PWP is the pixel wave packer of a tile-based mobile GPU's shader core. It takes up to two 2x2 quads a
cycle from the rasterizer, holds each quad until no earlier quad has a tile-buffer write pending on its pixels,
fetches the quad's colors from the tile buffer and packs ready quads into 32-lane warps for the shader. It runs at
850 MHz on ASAP7 as eight slices of identical logic under one top level (`pwp_top`), with 48 register files, in an
L-shaped outline around the tile buffer.

The kit forbids rotated cells, so the slice is hardened as two layouts of one synthesized netlist: `pwp_slice` in
the northern arm (`u_slice4` to `u_slice7`) and `pwp_slice_east`, in the transposed outline of 60.48 x 153.36 um, in
the eastern arm (`u_slice0` to `u_slice3`). Every slice is placed in R0. This is a departure from the plan's eight
identical layouts (review finding D4 in [doc/design_review.rst](doc/design_review.rst)); the specification and the
integration notes give the reason and the eastern pin order.

**Status.** Releases 1.0 to 1.3 are signed off. The release run of 1.3 is one `make release` from a clean checkout
of 95c9d53 into an empty build folder ([runs/release-1.3.rst](runs/release-1.3.rst)): SIGNOFF PASS with the release
bars for `pwp_slice`, `pwp_slice_east` and `pwp_top`, the power goals included, and every one of the project's own
checks passes. Release 1.3 lets a slice go on checking the next bin's quads while a bin end waits for its reads, so a
narrow vertical primitive keeps 1996 quads per 1000 cycles over 30 bins (1957 in release 1.2), and every core
register reads its reset value from the first cycle of a core reset ([runs/bins-1.3.rst](runs/bins-1.3.rst)). A
northern slice draws 19.77 mW, an eastern slice 21.66 mW and the block 177.35 mW on the workload, against the goals of
25.0 and 215.0 mW. `signoff/pending` is empty.

## Releases

Each release is named by the commit that its release run built and the commit that recorded the run. To build one,
check out the run's commit into an empty folder, give it the sign-off command's lock folder beside it if you run
`signoff lock`, and run `make signoff` (releases 1.0 and 1.1) or `make release` (from 1.2).

| Release | Run's commit | Record's commit | Record | Result |
|---|---|---|---|---|
| 1.0 | d49d771 | 6113ce9 | [runs/release-1.0.rst](runs/release-1.0.rst) | SIGNOFF PASS at all three levels, all project checks pass |
| 1.1 | 774e7b5 | c7e403a | [runs/release-1.1.rst](runs/release-1.1.rst), [runs/power-1.1.rst](runs/power-1.1.rst) | SIGNOFF PASS at all three levels with the power goals met, all project checks pass |
| 1.2 | 5beb0e2 | f3c5d56 | [runs/release-1.2.rst](runs/release-1.2.rst), [runs/ports-1.2.rst](runs/ports-1.2.rst) | SIGNOFF PASS with the release bars at all three levels, all project checks pass |
| 1.3 | 95c9d53 | 375e1df | [runs/release-1.3.rst](runs/release-1.3.rst), [runs/bins-1.3.rst](runs/bins-1.3.rst) | SIGNOFF PASS with the release bars at all three levels, all project checks pass |

![Routed top level](doc/layout.png)

## Targets and results

Every figure comes from the release run release-1.3: one `make release` from an empty build folder on commit
95c9d53, recorded in [runs/release-1.3.rst](runs/release-1.3.rst), with report excerpts in [runs/reports](runs/reports).
The rows of earlier releases' figures that moved are those releases' runs, and the mutant row counts the own
bench alone, as the release bars do. The three columns are the levels `pwp_slice`, `pwp_slice_east` and
`pwp_top`; "flat" is the project's flat timing of the whole block. Register-file timing rests on a typical-only view
with a 10% derate, so those paths are estimates.

| Target | Specification | `pwp_slice` | `pwp_slice_east` | `pwp_top` |
|---|---|---|---|---|
| Core clock, setup at SS | 850 MHz, slack at least 0 | +80.0 ps | +133.2 ps | +114.1 ps; flat +79.3 ps |
| Core clock, setup at SS, release 1.2 | | +40.9 ps | +74.1 ps | +73.9 ps; flat +40.5 ps |
| Hold at FF | slack at least 0 | +11.0 ps | +12.9 ps | +8.1 ps; flat +0.2 ps |
| Hold at FF, release 1.2 | | +12.1 ps | +8.1 ps | +8.3 ps; flat +2.4 ps |
| Scan shift, 100 MHz, setup at SS and hold at FF | slack at least 0 | +8.18 ns, +11.0 ps | +8.24 ns, +12.9 ps | +7.77 ns, +8.1 ps; flat +7.65 ns, +0.2 ps |
| Scan shift simulation | every bit of every chain | 4 chains, 0 wrong bits | 4 chains, 0 wrong bits | 36 chains, 0 wrong bits |
| Core-domain skew through the hierarchy | at most 100 ps | -- | -- | flat 47.2 ps at SS, 37.0 ps at FF |
| Static IR drop at SS, VDD and VSS | 1.0% slice, 2.0% top, 3% in all | 0.39%, 0.37% | 0.19%, 0.29% | 0.67%, 0.63%; with the worst slice 1.06%, 1.00% |
| SLVT share | at most 35% | 2.5% | 5.8% | 0.7% |
| Slice utilization, routed | 53% | 51.5% | 51.6% | -- |
| Channels between slices | at most 12 um | -- | -- | 8.64 um |
| Manufacturability rules (padding, clock layers, reserved tracks) | zero violations | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Equivalence of the final netlist to the RTL | proved | pass | pass | pass |
| Synchronized resets timed as ordinary paths | slack at least 0 | -- | -- | flat +178.6 ps setup, +63.5 ps hold |
| Unknown control outputs after reset, four-state simulation of the RTL | none | -- | -- | 0 of 437 core and 430 AXI checks |
| Quads accepted, hazard-free workload | at least 1980 per 1000 cycles | 1999 | 1999 | 1999 |
| Cycles per warp x100 | at most 404 | 400 | 400 | 400 |
| Narrow vertical and horizontal primitives with completions returning, 30 bins of 1024 quads | at least 1980 per 1000 cycles | -- | -- | 1996.0 and 1996.0 at queue depth 48, 1994.9 and 1996.0 at 16 (release 1.2: 1957.1 vertical at 48) |
| Quad latency to the tile-buffer request | at most 10 cycles | -- | -- | 6 cycles, worst in every bench run |
| Coverage, lines and branches | 90% | 100%, 98.6% | 100%, 98.6% | 99.6%, 98.3% |
| Mutants caught by the own bench, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Mutants caught by the own bench, release 1.2 | | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Cells at synthesis | at most 26,200 a slice | 13,674 | 13,674 | 15,172 |
| Power on the workload at SS, release 1.0 (run release-1.0) | -- | 41.0 mW | 41.4 mW | 344 mW |
| Power on the workload at SS, release 1.1 | at most 25.0 mW a slice level, 215.0 mW the block | 19.94 mW | 21.68 mW | 178.3 mW, of which the top's own cells 11.87 mW |
| Power on the workload at SS, release 1.2 | at most 25.0 mW a slice level, 215.0 mW the block | 19.94 mW | 21.68 mW | 178.36 mW |
| Power on the workload at SS, release 1.3 | at most 25.0 mW a slice level, 215.0 mW the block | 19.77 mW | 21.66 mW | 177.35 mW |

The mutant figures count the project's own bench alone, which is what binds at a release. Release 1.3 changed the RTL, so each level drew new mutants. The own bench's fill run now catches a ready flag that drops until its slot is read, which the eastern trial runs left alive ([runs/bins-1.3.rst](runs/bins-1.3.rst)). The survivors left are argued from the RTL, without a formal proof: a port gate's test pin held at 0, which shows only with `scan_en` high (northern 11 and eastern 9, [runs/power-1.1.rst](runs/power-1.1.rst)), and a count bit that is never set, since counts are only 0 or 1 (top 24, [runs/function-mutants.rst](runs/function-mutants.rst)). The flat hold of +0.2 ps is a lane output against a slice register as the ports' reference, after the ECO's delay cells before ten lane outputs that missed it by up to 2.3 ps in trial t14; [runs/flat-hold-1.2.rst](runs/flat-hold-1.2.rst) traces that reference to the constraints.

## RTL freeze and the changes after it

The RTL was frozen at 66de1b9 with the outlines of all levels. Three changes were made after freeze, each with its
reason from a report or a failing check. The first is the scoreboard bank hash and completion buffer of review
finding I1 (plan change C2), because `make check-narrow-sustained` read 1160 quads per 1000 cycles against 1980, and
[runs/function-c2.rst](runs/function-c2.rst) gives its verification. The second gates each register-file port clock
in the SRAM wrapper (release 1.1, change P1), because the power run of release 1.0 showed the register files' clock
pins drawing 27.5 of a slice's 41.0 mW. The specification's section "RTL freeze" gives both, and
[runs/power-1.1.rst](runs/power-1.1.rst) the second one's runs. Release 1.2 adds one assertion to the packer for the
testbench (review finding G3), which synthesis drops: the top's synthesized netlist is byte for byte release 1.1's.
The third change, release 1.3, answers review findings H1 and H2: an end-of-bin token no longer stalls a slice's check
while its bin's reads are outstanding, because the 30-bin sustained check of a narrow vertical primitive read 1957
quads per 1000 cycles against 1980, and every core register reads its reset value from the first cycle of a core
reset, because a STATUS read in that cycle mixed bit 8 with the old fields
([runs/bins-1.3.rst](runs/bins-1.3.rst)).

## Using the repository

You need the tools installed on this machine: the sign-off command `signoff`, which is the project's sign-off and
is not part of this repository, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, and Rumur for the protocol
models. The build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: runs `.ci/run`, the continuous-integration run. It runs the sign-off command's lock, design, bench, coverage and mutant checks at all three levels, places both slices and the top, proves equivalence and runs the early sign-off of each level. It takes about 46 minutes at 4 threads (2766 s on 95c9d53, beside a release run), past its 20-minute aim, since each level's mutants run there |
| `make place` | Both slice layouts routed, and the top through placement, with pictures |
| `make handoff` | All three levels to GDS, with LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |
| `make release` | As `make signoff`, with the sign-off command's release bars at each level (an open item fails, and only the project's own bench counts toward the mutant bars) |
| `make checks` | The project's own checks on the routed levels and the sign-off runs (see [doc/signoff.rst](doc/signoff.rst)) |
| `make hold-census` | Each routed level's hold buffers by path class, a report without a bar |
| `make reports RUN=NAME` | Report excerpts from the last sign-off runs into `runs/reports` |
| `make picture` | The layout picture above, from the routed top |
| `make model` | The protocol models, outside CI |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan, grid and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review record
- [doc/signoff.rst](doc/signoff.rst): the project's own checks
- [runs/index.rst](runs/index.rst): the run table and the records of the runs that decided something
- [tb/README.rst](tb/README.rst) and [model/README.rst](model/README.rst): the testbench and the protocol models
