signoff-1.1: sign-off of the release 1.1 layouts, before the release run
=========================================================================

This record gives the first whole sign-off runs of the release 1.1 layouts at all three levels. It is not the release
run of 1.1: that is one ``make signoff`` from a clean checkout of the commit that holds the figures recorded here,
made afterwards from 774e7b5 and recorded in ``runs/release-1.1.rst``. Its mutant rows give this run's figures with
the slices' port testbench counted and, as the release bars count, with the own bench alone; the second row was the
only one at first.

The first release attempt
-------------------------

``make -j3 signoff THREADS=8 SIGNOFF_SLICES_TOGETHER=1`` ran from a clean clone of 7cf1a3c into an empty build folder.
It built every layout and hand-off view (the slices' and the top's DEF are byte for byte those of the trial runs
slice-p3 and top-22). Both slice runs then failed one check::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 19.94, recorded as 40.985 (within 0.82)
    SIGNOFF FAIL pwp_slice (not signed off): 28 passed; failed: record; ...
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 21.677, recorded as 41.352 (within 0.827)
    SIGNOFF FAIL pwp_slice_east (not signed off): 28 passed; failed: record; ...

``runs/signoff.csv`` still held release 1.0's figures: the power work had been judged only with ``--only`` runs,
which do not renew it. The top's run was stopped, since its record check would fail in the same way (1.0's 344 mW,
22,853 cells and 960,529 um of wire against the 1.1 top) and it counts a slice's power only from a passing run of
that slice.

Runs with the figures renewed
-----------------------------

On the same build folder (the first attempt's layouts and views, unchanged), each level's whole sign-off ran again
from the clone's root with ``--record``, the slices side by side at 7 threads and then the top at 12 threads. The
record check therefore wrote the figures rather than compared them; every other check ran as in a release run.

::

    SIGNOFF PASS pwp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwp_slice_east: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============  ==============  ==============
Figure                     pwp_slice       pwp_slice_east  pwp_top
=========================  ==============  ==============  ==============
Setup at SS, ``func``      +40.9 ps        +74.1 ps        +37.8 ps
Hold at FF, ``func``       +12.1 ps        +8.1 ps         +8.7 ps
Power on the workload      19.94 mW        21.68 mW        178.34 mW
Power goal                 25.0 mW         25.0 mW         215.0 mW
IR drop, VDD / VSS         0.39% / 0.37%   0.19% / 0.29%   0.70% / 0.63%
Router violations          0               0               0
DRC, LVS                   pass, pass      pass, pass      pass, pass
Mutants, all / control     28/30, 20/20    28/30, 19/20    28/30, 19/20
Own bench alone            27/30, 20/20    28/30, 18/20    28/30, 19/20
Lines / branches           100% / 98.6%    100% / 98.6%    pass
Cells at synthesis         13,776          13,776          15,183
=========================  ==============  ==============  ==============

The IR sums (worst slice level plus the top) are 1.09% on VDD and 1.00% on VSS against 3%, from
``runs/reports/ir.rpt``, which ``make reports RUN=signoff-1.1`` regenerated from these runs. The DRC deck ran on 36
of 112 windows at each slice and 442 of 2,209 at the top, with no marker in a rule beyond those that stock blocks
break. The top's sign-off took 1 h 15 min at 12 threads, 76 minutes of it the DRC deck.

The survivors are equivalent or listed as in ``runs/power-1.1.rst``: in the northern slice a read gate's test pin
held at 0 (survivor 11) and ``write_clock_enable`` held at 1 (30); in the eastern slice ``increment_request`` held at
1 in the check-read condition (8), a test pin held at 0 (9) and the control survivor ``head_request`` held at 1 in
a read gate's enable (95); at the top a test pin held at 1 (12), a
``counts`` bit held at 0 in the bank's non-zero reduction (24), and the control survivor ``token_pass`` held at 1 (101),
which ``runs/function-mutants.rst`` argues equivalent. Survivors 8, 12 and 24 are argued in ``runs/power-1.1.rst``
(section Register-file port clocks (P1)), by reading the RTL and without a formal proof.

Power by group
--------------

::

    group                                        pwp_slice  pwp_slice_east         pwp_top
    register files, clock pins                        6.42            7.96            0.00
    register files, assigned                          9.00            9.00            0.00
    register files, leakage and outputs               0.79            0.81            0.00
    clock buffers                                     1.47            1.57            1.83
    clock gates                                       0.74            0.63            0.04
    registers                                         0.91            0.99            3.98
    buffers and inverters                             0.41            0.50            4.87
    other logic                                       0.19            0.22            1.15
    hardened blocks                                   0.00            0.00          166.48
    total                                            19.94           21.68          178.34
    of which leakage                                  0.97            0.92            0.17
    sign-off clock figure                             2.22            2.20            1.89
  

The table is ``flow/handoff/power_groups.py`` on the three runs. The top's hardened blocks are 4 x 19.94 + 4 x
21.68 mW of the slices' own runs; its own cells draw 11.87 mW (top-19b on the 1.0 slices: 11.76 mW).

Project checks
--------------

After the top's sign-off, ``make checks`` ran on the same build: first every check but flat timing, beside the top's
run at 3 threads, then flat timing on the three whole runs::

    rules: pass (report build/checks/rules.rpt)
    targets: pass (report build/checks/targets.rpt)
    xcheck: 437 core and 430 AXI output checks, 0 unknown
    xcheck: pass
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 4 chains
    scan shift: pass, every bit of 36 chains
    narrow primitive, sustained with completions: 1996 quads per 1000 cycles
    horizontal primitive, sustained with completions: 1999 quads per 1000 cycles
    BENCH PASS
    flat timing: pass (report build/checks/flat/timing.rpt)

Flat timing with both slice layouts linked under their instances gives ``func`` setup +34.2 ps at SS and hold +3.6 ps
at FF (release 1.0: +22.3 and +10.0 ps), ``shift`` setup +7752.4 ps and hold +3.6 ps, and a core skew of 54.6 ps at
SS and 31.6 ps at FF over 49,398 registers (limit 100 ps). The reset synchronizers' paths meet setup by +90.9 ps at
least and hold by +58.1 ps at least. The flat hold margin fell by 6.4 ps. Its worst path is the lane output
``lane_data[154]`` from ``u_lane.head[222]``, launched at a clock arrival of 232.1 ps and judged, as the check judges
every output port, against the late clock arrival of the reference register nearest the block's mean, 281.4 ps in
``u_slice4`` (first written here as the block's latest register clock). Why that spread leaves less than in release 1.0
is traced in ``runs/flat-hold-1.2.rst``.

The targets report gives SLVT shares of 4.0%, 3.6% and 1.9% (limit 35%), routed utilization of 52.1% and 52.2%
(limit 53%) and a widest channel of 8.64 um (limit 12 um). The rules report has no violation at any level.

What this run is not
--------------------

- Not a release run: the sign-off command ran by hand after the build, not from ``make signoff``, and with
  ``--record``. The renewed ``runs/signoff.csv`` is committed with this record; a ``make signoff`` from a clean
  checkout of that commit is the release run of 1.1.
- Runs made from a root whose build folder lies outside it (``-D build=...``) do not record the layouts' digests, so
  the top's check ``levels`` cannot match them to its GDS. Two such tries of the top (its power with the slices
  counted) failed ``levels`` and counted only its own 11.87 mW; they are not used here.
- ``make checks-faults`` ran on this build beside the top's sign-off at 3 threads and caught all 41 cases of
  ``tests/cases/check_faults.tsv`` (exit 0), ``slices_unpowered`` last; it is not part of a release run.
