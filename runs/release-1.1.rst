release-1.1: the release run of make signoff
============================================

Release 1.1 (the power recovery, changes P1 and P2 of the plan) was built and judged by one run of ``make signoff``
from a clean clone of 774e7b5 with an empty build folder, on this machine::

    make -j3 signoff THREADS=8 SIGNOFF_SLICES_TOGETHER=1

The run synthesized the slice once, laid out both slice layouts and the top (its ECO stage included), wrote every
hand-off view, ran the sign-off command on ``pwp_slice`` and ``pwp_slice_east`` side by side and then on ``pwp_top``,
and ended with the project's own checks. It took 3 h 5 min (11,100 s) in all: 41 minutes of layout, 1 minute of
hand-off views, 31 minutes for the two slice sign-offs, 111 minutes for the top's (its DRC deck alone about 75
minutes) and 2 minutes of checks. For the first 56 minutes of the sign-off phases a local CI run at 4 threads shared
the machine, which lengthened them; it changes no figure.

Verdicts
--------

::

    signoff: pwp_slice: SIGNOFF PASS pwp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_slice_east: SIGNOFF PASS pwp_slice_east: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_top: SIGNOFF PASS pwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and check passed
    release: exit 0 after 11100 s

Each level's checks include ``goals`` (the power goal of the locked limits) and ``record`` (the main figures within
2% of ``runs/signoff.csv``, which 7a7bee9 renewed for 1.1). The top's ``levels`` check matched its GDS to the two
slice runs of this build and counted each slice with its own run's power.

=========================  ==============  ==============  ==============
Figure                     pwp_slice       pwp_slice_east  pwp_top
=========================  ==============  ==============  ==============
Setup at SS, ``func``      +40.9 ps        +74.1 ps        +37.8 ps
Hold at FF, ``func``       +12.1 ps        +8.1 ps         +8.7 ps
Setup at SS, ``shift``     +8.26 ns        +8.26 ns        +7.83 ns
Power on the workload, SS  19.94 mW        21.68 mW        178.34 mW
Power goal                 25.0 mW         25.0 mW         215.0 mW
IR drop, VDD / VSS         0.39% / 0.37%   0.19% / 0.29%   0.70% / 0.63%
Router violations          0               0               0
DRC                        pass            pass            pass
LVS                        pass            pass            pass
Mutants, all / control     28/30, 20/20    28/30, 19/20    28/30, 19/20
Own bench alone            27/30, 20/20    28/30, 18/20    28/30, 19/20
Lines / branches           100% / 98.6%    100% / 98.6%    99.6% / 98.2%
Cells at synthesis         13,776          13,776          15,183
Utilization, routed        52.1%           52.2%           --
=========================  ==============  ==============  ==============

The first mutant row is sign-off's figure in each run's report, with the slices' port testbench (an extra bench)
counted. The second counts the project's own bench alone, as the release bars do: it comes from the runs with
``--release`` below, on the same draw. The port testbench catches two mutants that the own bench lets through:
northern 4 (``active`` held at 1 in the completion push) and eastern 96 (the staging read-pending flag held at 1).
The other survivors are those of run signoff-1.1, argued in ``runs/power-1.1.rst`` (section Register-file port
clocks (P1)) and ``runs/function-mutants.rst`` (section Survivors).
The IR sums, worst slice level plus the top, are 1.09% on VDD and 1.00% on VSS
against 3% (``runs/reports/ir.rpt``). The top's 178.34 mW is 4 x 19.94 + 4 x 21.68 mW of the slices' runs and
11.87 mW of its own cells; its power by group is the table of ``runs/signoff-1.1.rst``, which
``flow/handoff/power_groups.py`` gives unchanged on this run. The DRC deck ran on 36 of 112 windows at each slice
and 442 of 2,209 at the top, and found no marker in a rule beyond those that stock blocks break (331,057 such
markers in 14 rules at the top).

Project checks
--------------

::

    targets: pass (report build/checks/targets.rpt)
    xcheck: 437 core and 430 AXI output checks, 0 unknown
    xcheck: pass
    narrow primitive, sustained with completions: 1996 quads per 1000 cycles
    horizontal primitive, sustained with completions: 1999 quads per 1000 cycles
    BENCH PASS
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 36 chains
    flat timing: pass (report build/checks/flat/timing.rpt)
    rules: pass (report build/checks/rules.rpt)

The targets report gives SLVT shares of 4.0%, 3.6% and 1.9% (limit 35%), routed utilization of 52.1% and 52.2%
(limit 53%) and a widest channel of 8.64 um (limit 12 um). Flat timing with both slice layouts linked under their
instances gives ``func`` setup +34.2 ps at SS and hold +3.6 ps at FF, ``shift`` setup +7752.4 ps and hold +3.6 ps,
and a core skew of 54.6 ps at SS and 31.6 ps at FF over 49,398 registers (limit 100 ps); the reset synchronizers'
paths meet setup by +90.9 ps and hold by +58.1 ps at least. The rules report has no violation at any level. The
excerpts in ``runs/reports`` were regenerated from this run with ``flow/handoff/reports.py --run release-1.1 --commit
774e7b5``.

The fault cases of the checks are not part of the run; ``make checks-faults`` caught all 41 on the build of run
signoff-1.1, whose layouts are the same (below).

The top's worst path (F5)
-------------------------

The top's worst setup path at SS (+37.8 ps, ``runs/reports/timing_pwp_top.rpt``) is no longer the colour return that
review finding F5 names. It enters at ``rast_eob``, whose 530 ps budget counts from the late clock arrival of the
reference register nearest the top's mean clock (455.6 ps, at ``u_lane.head[413]`` behind a top clock gate; this
record first called it the latest register clock, corrected in ``runs/ports-1.2.rst``), runs through the input stage's enable logic (an
OA211, a buffer to 23 loads and an inverter to 22) and an AO32 into ``u_input.quad1_reg[25]``, and passes seven hold
buffers (181 ps) in front of that register's D pin, which is clocked at 392.8 ps. The colour return's worst path,
read on top-19b, is in ``runs/top-19-gates.rst`` (section Worst path (F5)). Why the hold repair put seven buffers on
this input path was not traced.

Layouts
-------

The routed DEF of each level is byte for byte the one of the build that run signoff-1.1 judged (a clean clone of
7cf1a3c; the commits between change only documents and ``runs/signoff.csv``), and every figure above equals that
run's. The GDS differ only in the header's date.

Release bars
------------

After the release run, ``signoff run signoff/LEVEL.toml --release -D build=build --out build/signoff-release/LEVEL``
ran on the same build from a checkout of cfc88ee, which differs from 774e7b5 only in documents and the emptied
``signoff/pending``. The release bars count no extra bench and let no item stay open:

::

    SIGNOFF PASS pwp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwp_slice_east: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slices' figures equal the release run's but for the mutants, which the own bench alone gives as 27 of 30 and 20
of 20 (northern) and 28 of 30 and 18 of 20 (eastern), against bars of 26 of 30 and 14 of 20. The slices ran at 8
threads side by side and the top at 6, beside a local CI run for part of the time. The top's run took 2 h 27 min and gives 28 of 30
and 19 of 20, as the release run (the top has no extra bench).
What was not run
----------------

- The sign-off command's release bars (``signoff run --release``) are not part of ``make signoff``, as in release
  1.0; they were applied afterwards by hand (section Release bars).
- The protocol models (``make model``) and gate-level simulation beyond sign-off's own were not run for the release.
- The slices' port testbench, which catches the eastern level's control survivor 95, does not count at a release.

Weaknesses listed, unchanged from run signoff-1.1: flat hold fell from +10.0 to +3.6 ps, its worst path an output
port judged against the reference register nearest the block's mean clock (first called the latest register
clock; traced in ``runs/flat-hold-1.2.rst``); the eastern
slice's hold is 3.7 ps below 1.0's; the survivors on the new logic are argued from the RTL without a formal proof;
register-file timing rests on a typical-only view with a 10% derate.
