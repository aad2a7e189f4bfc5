release-1.2: the release run of make release
============================================

Release 1.2 answers review findings G1 to G4 of release 1.1 (``doc/design_review.rst``, section Release 1.1 review)
and changes no target and no architecture. It was built and judged by one run of ``make release`` from a clean clone
of 5beb0e2 with an empty build folder, on this machine::

    make -j3 release THREADS=8 SIGNOFF_SLICES_TOGETHER=1

The run synthesized the slice once, laid out both slice layouts and the top (its ECO stage included), wrote every
hand-off view, ran the sign-off command with the release bars on ``pwp_slice`` and ``pwp_slice_east`` side by side
and then on ``pwp_top``, and ended with the project's own checks. It took 3 h 5 min (11,105 s) in all: about 42 minutes of layout, 9 minutes of hand-off views, 23
minutes for the two slice sign-offs side by side, 109 minutes for the top's (its DRC deck most of it) and 2 minutes
of checks. For 52 minutes of the top's sign-off a local CI run at 4 threads, at the lowest priority, shared the
machine; it changes no figure.

Verdicts
--------

::

    signoff: pwp_slice: SIGNOFF PASS pwp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_slice_east: SIGNOFF PASS pwp_slice_east: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_top: SIGNOFF PASS pwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and check passed
    release: every level passed the release bars and every check passed
    exit 0 after 11105 s

Under the release bars no item may stay open and only the project's own bench counts toward the mutant bars. Each
level's checks include ``goals`` (the power goal of the locked limits) and ``record`` (the main figures within 2% of
``runs/signoff.csv``, which 5beb0e2 renewed for the top from run record-1.2). The top's ``levels`` check matched its
GDS to the two slice runs of this build and counted each slice with its own run's power.

=========================  ==============  ==============  ==============
Figure                     pwp_slice       pwp_slice_east  pwp_top
=========================  ==============  ==============  ==============
Setup at SS, ``func``      +40.9 ps        +74.1 ps        +73.9 ps
Setup at SS, release 1.1   +40.9 ps        +74.1 ps        +37.8 ps
Hold at FF, ``func``       +12.1 ps        +8.1 ps         +8.3 ps
Hold at FF, release 1.1    +12.1 ps        +8.1 ps         +8.7 ps
Setup at SS, ``shift``     +8.26 ns        +8.26 ns        +7.83 ns
Power on the workload, SS  19.94 mW        21.68 mW        178.36 mW
Power goal                 25.0 mW         25.0 mW         215.0 mW
IR drop, VDD / VSS         0.39% / 0.37%   0.19% / 0.29%   0.69% / 0.63%
Router violations          0               0               0
DRC                        pass            pass            pass
LVS                        pass            pass            pass
Mutants, own bench         29/30, 20/20    29/30, 20/20    29/30, 19/20
Mutants, release 1.1       27/30, 20/20    28/30, 18/20    28/30, 19/20
Lines / branches           100% / 98.6%    100% / 98.6%    99.6% / 98.2%
Cells at synthesis         13,776          13,776          15,183
Utilization, routed        52.1%           52.2%           --
=========================  ==============  ==============  ==============

The mutant row is the own bench alone, the only bench that the release bars count, on the same draws as release 1.1.
The slices' survivors are northern 11 and eastern 9, a port gate's test pin held at 0, which shows only with
``scan_en`` high and stays argued in ``runs/power-1.1.rst``; the top's are 24 (a count bit that is never set) and 101 (the end-of-bin parity loaded without its token), argued in ``runs/function-mutants.rst``. The checks that catch the rest are in
``runs/function-own-bench.rst``. The eastern slice and the top passed sign-off's gate-level runs with the new bench
(24 of 24 items each), which that record had left unrun.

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

The targets report gives SLVT shares of 4.0%, 3.6% and 2.0% (limit 35%), routed utilization of 52.1% and 52.2%
(limit 53%) and a widest channel of 8.64 um (limit 12 um). Flat timing gives ``func`` setup +40.5 ps at SS (release
1.1: +34.2 ps) and hold +2.4 ps at FF (+3.6 ps), ``shift`` setup +7644.6 ps and hold +2.4 ps, and a core skew of 52.8
ps at SS and 33.7 ps at FF over 49,398 registers (limit 100 ps); the reset synchronizers' paths meet setup by +109.5
ps and hold by +58.0 ps at least. The flat hold path is release 1.1's, ``lane_data[154]`` from ``u_lane.head[222]``
against a slice register near the block's mean clock; its launch clock arrives 1.4 ps earlier (230.7 against 232.1
ps), which run record flat-hold-1.2 explains. The IR sums, worst slice level plus the top, are 1.08% on VDD and 1.00%
on VSS against 3% (``runs/reports/ir.rpt``). The excerpts in ``runs/reports`` were regenerated from this run with
``flow/handoff/reports.py --run release-1.2 --commit 5beb0e2``.

Layouts
-------

Both slices' routed DEF are byte for byte those of release 1.1, since the slice flows did not change. The top's
routed DEF is byte for byte that of trial t8s, on which run record-1.2 renewed ``runs/signoff.csv``
(``runs/ports-1.2.rst``), so every top figure above equals that run's. The top's synthesized netlist is byte for byte
release 1.1's, although release 1.2 adds the packer's assertion ``response_follows_request`` to the RTL.

The top's worst path
--------------------

The top's worst setup path at SS (+73.9 ps) enters at ``lane_ready``, whose 590 ps budget counts from the
reference register nearest the top's mean clock, and runs through the lane's ready logic and three full adders into
``u_lane.stored[2]``. It carries no hold buffer. The rasterizer paths that limited release 1.1 now have +93.1 ps at
least (``rast_eob`` to ``u_input.ready_reg``): the hold delay that ``rast_quad1[25]`` needs sits on its own branch
between ``input87`` and the AO32 (``runs/ports-1.2.rst``). The worst colour return has +95.1 ps.

Fault cases
-----------

The fault cases are not part of the run. On the build of trial t8s, whose layouts are the same, ``make
check-fault-NAME`` caught 48 of the 49 cases: the 32 bench cases with the fault runs' new exit-status rule, and the 16
of the rules, targets, scan, four-state and flat checks (the flat ones against run record-1.2's top parasitics). The
IR case ``slices_unpowered`` needs a whole power and IR run of the top and was not rerun for this release; it was caught
on release 1.1's build, and nothing it reads changed.

What was not run
----------------

- The protocol models (``make model``) and gate-level simulation beyond sign-off's own.
- The fault case ``slices_unpowered`` (above).

Weaknesses listed: the flat hold stays at +2.4 ps, which run record flat-hold-1.2 traces to the constraints and the
top's gates, not to a defect; the top keeps 2,501 hold buffers on paths to and from slice pins and 1,844 between its
own registers, from on-chip variation on long insertion delays and the slice-pin margin, which no setup-critical path
carries; with the setup reserve also on the global routes, the top's detailed route did not close (trials t1 and t8),
and why those nets at the arms' mouth would not route was not traced; northern 11 and eastern 9 and the top's
survivors are argued from the RTL without a formal proof; register-file timing rests on a typical-only view with a
10% derate.
