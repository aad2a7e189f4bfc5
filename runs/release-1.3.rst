release-1.3: the release run of make release
============================================

Release 1.3 answers review findings H1 and H2 of release 1.2 (``doc/design_review.rst``, section Release 1.2 review):
a bin end no longer stalls a slice's check, and every core register reads its reset value from the first cycle of a
core reset. Run record bins-1.3 (``runs/bins-1.3.rst``) gives the change and its trial runs. The release was built
and judged by one run of ``make release`` from a clean clone of 95c9d53 with an empty build folder, on this machine::

    make -j3 release THREADS=8 SIGNOFF_SLICES_TOGETHER=1

The run synthesized the slice once, laid out both slice layouts and the top (its ECO stage included), wrote every
hand-off view, ran the sign-off command with the release bars on ``pwp_slice`` and ``pwp_slice_east`` side by side
and then on ``pwp_top``, and ended with the project's own checks. It took 1 h 45 min (6,277 s) in all, of which the top's
sign-off, its DRC deck most of it, took 77 minutes (its DRC 4,590 s). For its first 46 minutes a local CI run at 4 threads, at the
lowest priority, shared the machine; it changes no figure.

Verdicts
--------

::

    signoff: pwp_slice: SIGNOFF PASS pwp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_slice_east: SIGNOFF PASS pwp_slice_east: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pwp_top: SIGNOFF PASS pwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and check passed
    release: every level passed the release bars and every check passed
    exit 0 after 6277 s

Under the release bars no item may stay open and only the project's own bench counts toward the mutant bars. Each
level's checks include ``goals`` (the power goal of the locked limits) and ``record`` (the main figures within 2% of
``runs/signoff.csv``, which 95c9d53 renewed from trial t14). The top's ``levels`` check matched its GDS to the two
slice runs of this build and counted each slice with its own run's power.

==========================  ==============  ==============  ==============
Figure                      pwp_slice       pwp_slice_east  pwp_top
==========================  ==============  ==============  ==============
Setup at SS, ``func``       +80.0 ps        +133.2 ps       +114.1 ps
Setup at SS, release 1.2    +40.9 ps        +74.1 ps        +73.9 ps
Hold at FF, ``func``        +11.0 ps        +12.9 ps        +8.1 ps
Hold at FF, release 1.2     +12.1 ps        +8.1 ps         +8.3 ps
Setup at SS, ``shift``      +8.18 ns        +8.24 ns        +7.77 ns
Power on the workload, SS   19.77 mW        21.66 mW        177.35 mW
Power goal                  25.0 mW         25.0 mW         215.0 mW
IR drop, VDD / VSS          0.39% / 0.37%   0.19% / 0.29%   0.67% / 0.63%
Router violations           0               0               0
DRC                         pass            pass            pass
LVS                         pass            pass            pass
Mutants, own bench          29/30, 20/20    29/30, 20/20    29/30, 20/20
Mutants, release 1.2        29/30, 20/20    29/30, 20/20    29/30, 19/20
Lines / branches            100% / 98.6%    100% / 98.6%    99.6% / 98.3%
Cells at synthesis          13,674          13,674          15,172
Utilization, routed         51.5%           51.6%           --
==========================  ==============  ==============  ==============

The mutants are new draws, since the RTL changed. The slices' survivors are northern 11 and eastern 9, a port gate's
test pin held at 0, which shows only with ``scan_en`` high and stays argued in ``runs/power-1.1.rst``.
The top's survivor is 24, a count bit that is never set, since counts are only 0 or 1, argued in ``runs/function-mutants.rst``. The eastern trial runs left a ready flag that drops until its slot is read alive; ``test=fill`` now
catches it (run record bins-1.3), and this run's eastern draw holds no other survivor.

Project checks
--------------

::

    targets: pass (report build/checks/targets.rpt)
    xcheck: 437 core and 430 AXI output checks, 0 unknown
    xcheck: pass
    narrow primitive, sustained with completions over bins 3 to 30 (28672 quads in 14365 cycles): 1996.0 quads per 1000 cycles
    horizontal primitive, sustained with completions over bins 3 to 30 (28672 quads in 14365 cycles): 1996.0 quads per 1000 cycles
    narrow primitive, sustained with completions over bins 3 to 30 (28672 quads in 14373 cycles): 1994.9 quads per 1000 cycles
    horizontal primitive, sustained with completions over bins 3 to 30 (28672 quads in 14365 cycles): 1996.0 quads per 1000 cycles
    BENCH PASS (each of the four sustained checks)
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 36 chains
    flat timing: pass (report build/checks/flat/timing.rpt)
    rules: pass (report build/checks/rules.rpt)

The targets report gives SLVT shares of 2.5%, 5.8% and 0.7% (limit 35%), routed utilization of 51.5% and 51.6%
(limit 53%) and a widest channel of 8.64 um (limit 12 um). Flat timing gives ``func`` setup +79.3 ps at SS and hold
+0.2 ps at FF, ``shift`` setup +7646.6 ps and hold +0.2 ps, and a core skew of 47.2 ps at SS and 37.0 ps at FF
(limit 100 ps); the reset synchronizers' paths meet setup by +178.6 ps and hold by +63.5 ps at least. The flat hold
path is a lane output against a slice register as reference, after the ECO's delay cells before ten lane outputs
(run record bins-1.3). The sustained checks run 30 bins at queue depths 48 and 16: vertical 1996.0 and 1994.9,
horizontal 1996.0 at both. The IR sums, worst slice level plus the top, are 1.06% on VDD and 1.00% on VSS against 3% (``runs/reports/ir.rpt``). The excerpts in ``runs/reports`` were regenerated from this run with
``flow/handoff/reports.py --run release-1.3 --commit 95c9d53``.

Layouts
-------

All three routed DEF are byte for byte those of trial t14 after its ECO rerun (t14-eco), on which
``runs/signoff.csv`` was renewed, so every figure of the timing, power, area and wire rows equals that run's.

Fault cases
-----------

The fault cases are not part of the run. On the build of trial t14 after its ECO rerun, whose three layouts are this
run's, ``make checks-faults`` caught 48 of the 50 cases at first. The two that it missed, ``token_waits_for_read`` and
``slot_waits_for_read``, plant the ready flag that drops until its slot is read. Release 1.2's ``test=bins`` caught
them through the token's stall, which no longer exists; they are now judged by ``test=fill``, and both are caught
there (0404a43, after this run's commit). ``slot_unready_until_read`` is caught.

What was not run
----------------

- The protocol models (``make model``) and gate-level simulation beyond sign-off's own.
- The fault cases on this run's own build, whose layouts equal those they ran on (above).

Weaknesses listed: flat hold is +0.2 ps at FF; northern 11 and eastern 9 and top 24 are argued from the RTL without
a formal proof; the specification's 9-cycle condition for reads is narrower than the bench's bank, which answers in up
to 14 cycles; register-file timing rests on a typical-only view with a 10% derate.
