release-1.0: the release run of make signoff
============================================

The release was built and judged by one run of ``make signoff`` from a clean clone of d49d771 with an empty build
folder, on this machine::

    make -j3 signoff THREADS=8 SIGNOFF_SLICES_TOGETHER=1

The run synthesized the slice once, laid out both slice layouts and the top, wrote every hand-off view, ran the
sign-off command on ``pwp_slice`` and ``pwp_slice_east`` side by side and then on ``pwp_top``, and ended with the
project's own checks. It took 85 minutes (5,114 s) in all.

Verdicts
--------

::

    signoff: pwp_slice: SIGNOFF PASS pwp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_slice_east: SIGNOFF PASS pwp_slice_east: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_top: SIGNOFF PASS pwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and check passed
    release: exit 0 after 5114 s

=========================  ==============  ==============  ==============
Figure                     pwp_slice       pwp_slice_east  pwp_top
=========================  ==============  ==============  ==============
Setup at SS, ``func``      +45.1 ps        +50.8 ps        +14.7 ps
Hold at FF, ``func``       +11.9 ps        +11.8 ps        +9.6 ps
Setup at SS, ``shift``     +8.52 ns        +8.53 ns        +8.18 ns
IR drop, VDD / VSS         0.85% / 0.87%   0.41% / 0.57%   1.28% / 1.20%
Router violations          0               0               0
DRC                        pass            pass            pass
LVS                        pass            pass            pass
Mutants, all / control     29/30, 20/20    30/30, 19/20    29/30, 19/20
Lines / branches           100% / 98.6%    100% / 98.6%    99.6% / 98.2%
Cells at synthesis         13,770          13,770          22,853
=========================  ==============  ==============  ==============

The mutant and coverage figures of the slices are those of the project's own bench alone, as a release counts them.
The DRC deck ran on 36 of the 112 windows of 10 um at each slice and 442 of 2,209 at the top, and found no marker in a
rule beyond those that stock blocks break (327,826 such markers in 14 rules at the top). On the same layout before
894d3e6 it had found 96 markers of M4.W.3 at the register files' bar ends.

Project checks
--------------

::

    targets: pass (report build/checks/targets.rpt)
    xcheck: pass
    narrow primitive, sustained with completions: 1996 quads per 1000 cycles
    horizontal primitive, sustained with completions: 1999 quads per 1000 cycles
    BENCH PASS
    narrow primitive, sustained with completions: 1996 quads per 1000 cycles
    horizontal primitive, sustained with completions: 1999 quads per 1000 cycles
    BENCH PASS
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 36 chains
    flat timing: pass (report build/checks/flat/timing.rpt)
    rules: pass (report build/checks/rules.rpt)

The rules, targets, flat timing, four-state, scan shift and sustained-rate checks are those of ``make checks``; their
figures are in the sign-off checks guide, section Results, and in ``runs/reports``. The fault cases of the checks are
not part of the run; ``make checks-faults`` caught all 37 on f885683, on layouts of the same flow and RTL.

The tag ``v1.0`` stands on the commit that adds this record. Since d49d771 it changes documents, run records and
report excerpts, and two files of the floorplan check that CI runs and ``make signoff`` does not (the eastern slice's
abstract in the top's floorplan check, and the runner of its fault cases); nothing that the release run built or
judged changed.

Layouts
-------

The routed DEF of each level is byte for byte the one that the development build of 894d3e6 gave, which top-18 and
the record runs measured, so the figures of those runs hold for the release.

What was not run
----------------

The protocol models (``make model``) and gate-level simulation beyond sign-off's own were not run for the release. The
slices' port testbench, which catches the eastern level's one control survivor, does not count at a release.
