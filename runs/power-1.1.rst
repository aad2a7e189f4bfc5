power-1.1: power recovery of release 1.1
========================================

Release 1.0 drew 41.0 mW in each northern slice, 41.4 mW in each eastern one and 344 mW for the whole block on
sign-off's power run of the hazard-free workload at SS. The goals of release 1.1 are 25.0 mW for each slice level and
215.0 mW for the block. This record gives the figures before the changes, the cause of each saving, the trial runs
of the changed layouts, and what was tried and did not help. The 1.1 figures of the sections before the last two are
from trial runs named in their rows. Run signoff-1.1 (``runs/signoff-1.1.rst``) then judged the same layouts with
whole sign-off runs at all three levels; its section below gives the block's power as sign-off's own figure. The
release run of 1.1 (``runs/release-1.1.rst``), one ``make signoff`` from a clean checkout of 774e7b5, rebuilt the same
layouts and gave the same figures.

Figures before the changes
--------------------------

Run r10 rebuilt the three layouts of release 1.0 from a clean checkout of 6113ce9 and ran ``signoff run --only
power,ir`` on each level. The slices gave the release's figures. The top's run counted only its own cells, because
sign-off counts a slice's power at the top only from a whole, passing run of that slice, which an ``--only`` run is
not. The block's 344 mW is therefore the release run's. The groups come from ``flow/handoff/power_groups.py``, which
sums sign-off's ``power/instances.tsv`` and adds each register file's assigned 1.5 mW.

====================================  ==========  ==============  ===============
Group, mW (run r10)                   pwp_slice   pwp_slice_east  pwp_top, own
====================================  ==========  ==============  ===============
Register files, clock pins            27.50       27.51           --
Register files, assigned              9.00        9.00            --
Register files, leakage and outputs   0.79        0.81            --
Clock buffers                         1.56        1.68            2.39
Clock gates                           0.66        0.67            0.00
Registers                             0.91        1.00            5.64
Buffers and inverters                 0.38        0.48            5.14
Other logic                           0.18        0.21            1.54
Total                                 40.99       41.35           14.71
====================================  ==========  ==============  ===============

Register-file port clocks (P1)
------------------------------

The register file's timing view charges 1.345 pJ on every edge of ``rclk`` and ``wclk`` whatever its enables, and
both clocks ran in every cycle, 4.58 mW a macro. The SRAM wrapper now gates each port's clock with its own clock
gate (2445c04). The staging gates take the port's own registered enables, and the scoreboard gates take registered
supersets, because the exact enables follow the read data and the commit too late for a gate's setup (review finding
E1). The scan enable reaches each gate's test pin through a new input of the wrapper and the units above it (E2). An
assertion in the wrapper fails a bench run at any edge where a macro enable is high and its gate is shut, and three
fault cases see it fire.

The slice flow takes the 12 gates off the clock before the tree is built and hangs each macro's pair on the net
above the leaf level nearest the macro's clock pins. The first layout used the gate cell that synthesis gives, and
sign-off's electrical check failed the clock slew at the macro pins (0.399 ns against 0.32 ns at SS, 12 pins in each
slice). The gates are now sized to leaf buffer strength (3889fc3), and the slew check passes.

======================================================  ===============  ===============
Figure (trial runs on 3889fc3)                          pwp_slice        pwp_slice_east
======================================================  ===============  ===============
Setup at SS, ``func``, sign-off (1.0: +45.1, +50.8)     +40.9 ps         +74.3 ps
Hold at FF, ``func``, sign-off (1.0: +11.9, +11.8)      +12.1 ps         +8.1 ps
Worst port gate enable, setup at SS / hold at FF        +173.3 / +113.1  +172.4 / +105.4
Slew, clocks, sdc, corners, parasitics                  pass             pass
Scan shift, ``make check-scan-shift``                   0 wrong bits     0 wrong bits
Equivalence of the final netlist (81adf9b)              pass             pass
Mutants, all / control, own bench                       27/30, 20/20     28/30, 18/20
Lines / branches                                        100% / 98.6%     100% / 98.6%
======================================================  ===============  ===============

The eastern slice's hold at FF fell by 3.7 ps. Its worst hold path is the port path from ``tbuf_cpl_mask[2]`` into
its input register, judged against the port budget's minimum input delay of 0. It still meets the target, and the
top's flat timing decides what it leaves at the block's own ports; that check has not been run on the 1.1 layouts.

The survivors on the new logic are four mutants that leave the function unchanged. Two hold a gate's enable or one of
its terms at 1 (``write_clock_enable`` stuck at 1 in the northern draw, ``head_request`` stuck at 1 in the eastern
read gate's enable), which opens the gate more often than needed. Two hold a wrapper gate's test pin at 0, which only
matters while ``scan_en`` is high and the macros are not tested. An extra edge changes nothing in a macro whose enable
is low: its model neither writes nor changes its read data then, and the gate's enable covers the macro's enable as a
function of the registers, as the assertion checks in every run. Sign-off's replacement proof leaves instances out,
so it cannot show this, and the mutants stay listed here.

The whole sign-off runs (``runs/signoff-1.1.rst``) drew three more survivors. Each is argued here by reading the RTL;
none has a formal proof.

* Eastern 8 holds ``increment_request`` at 1 in ``check_read_q <= increment_request && increment_granted``. The
  register then differs only after a cycle without a request. In such a cycle the dispatch either loads no entry
  (``check_valid_q`` falls), loads or keeps a token, or is not active; ``active`` rises once when the clear ends and
  only reset clears it, and ``dequeue`` needs it, so no quad is held while it is low. In the next cycle ``commit`` and
  ``pack_blocked_q`` need a held quad that is not a token, so neither changes. In the bank, ``check_read`` feeds the
  hazard, which only those two read, and the write gate's enable, which it widens by a cycle; a write needs
  ``increment_commit``. Only power changes.
* Top 12 holds a wrapper gate's test pin at 1 (the write gate of scoreboard bank 1 in slice 1), so that gate passes
  every edge, as an enable held at 1 does (northern 30 above).
* Top 24 holds bit 1 of count 12 at 0 in a bank's non-zero test. It is the same fault as release 1.0's survivor 24,
  which ``runs/function-mutants.rst`` (section Survivors) argues equivalent: every count is 0 or 1.

Top clock gates (P2)
--------------------

``runs/top-19-gates.rst`` gives the cause and the fix. The reset ports' bound named every register's data pin, so every
enable lay on an excepted path and synthesis kept a recirculation multiplexer on each. With the bound on the
synchronizers' first stages and at most 96 bits behind a gate, synthesis gives 54 gates for 4,381 bits. The top's own
power fell from 14.71 to 11.76 mW (run top-19b, on the 1.0 slices).

Further savings
---------------

The colour return's buses change only with a response in this workload (0.121 toggles a bit per cycle, half the valid
rate), so holding them while no response is valid saves nothing. The largest clock load left without a gate is the
distributor's quad words, 0.46 mW, which have no enable in the source. No further change was made.

What was tried and did not help
-------------------------------

- Port gates of the smallest size: the clock slew at the macro pins failed, as above.
- 734 small gates at the top (run top-19a): detailed routing stopped with 3,427 violations in the arm mouths.
- A narrowed hold false path from the reset ports: the same netlist, and hold buffers on the test bypass in layout.
- An edge band closed to the slice's own wires on the pin layers during the whole detailed route: 371 to 3,285
  violations in the slice, because the slice reaches its edge pins along the edge. The slice now closes only the spots
  where one of its own nets shuts a pin's window (746c55b).
- Routing the top's one clock net that jogged on M5 again first in the ECO stage: the jog stayed, because an M7 power
  strap lies over the only vertical way across the reserved M6 track.

Power of the current layouts
----------------------------

Runs p3 ran ``signoff run --only power,ir`` on the slice layouts of 81adf9b. The top's own cells are those of run
top-19b, whose top has the 54 clock gates and the release 1.0 slices; the block is the sum, since sign-off counts a
slice at the top only from a whole run.

====================================  ==========  ==============  ===============
Group, mW (runs p3, top-19b)          pwp_slice   pwp_slice_east  pwp_top, own
====================================  ==========  ==============  ===============
Register files, clock pins            6.42        7.96            --
Register files, assigned              9.00        9.00            --
Register files, leakage and outputs   0.79        0.81            --
Clock buffers                         1.47        1.57            1.79
Clock gates                           0.74        0.63            0.04
Registers                             0.91        0.99            3.94
Buffers and inverters                 0.41        0.50            --
Other logic                           0.19        0.22            5.98
Total                                 19.94       21.68           11.76
Goal                                  25.0        25.0            215.0 (block)
====================================  ==========  ==============  ===============

The top's clock buffers and gates are top-19b's grouping, its registers and other logic sign-off's own sequential and
combinational split, which top-19b records; its buffers are among the combinational cells. The block comes to 4 x 19.94 + 4 x 21.68 + 11.76 = 178.2 mW against 215.0 mW, and
344 mW in release 1.0. The slices' own static drop in runs p3 is 0.39% and 0.29% at worst, against 1.0%.

The saving in each slice is the register files' clock pins, 27.5 to 6.4 mW (northern) and 8.0 mW (eastern). The
eastern level's workload run keeps its ports busier (staging enabled in 27% of the cycles against 21%). The top's
saving is its lane stage's registers and the clock tree behind the new gates.

Top routing on the 1.1 slices
-----------------------------

The top on the 1.1 slice layouts of 81adf9b left 160 violations in the northern arm's mouth (tightest area at
(156.2, 171.0) um, 120% of what detailed routing can fill) when detailed routing stopped at its 1,200 s limit, and
the router reported its count still falling (run top-20). Before the slice edge-pin fix (746c55b) the same top left
24 violations at the northern slices' ``pack_rsp_quad[22]`` and ``[23]`` pins and one clock-layer violation, a
0.256 um jog of ``clknet_0__08376_`` on M5. Run top-21, the same layout with the limit at 3,000 s, closed in 1,850 s
with no violation, and the ECO stage left none. ``make check-rules`` passes at all three levels on it, the clock
layers included. The flow's final timing reads +68.8 ps setup at SS and +7.1 ps hold at FF. A sign-off run of
slack, electrical and routing on it (run top-21s) gives::

    FAIL  electrical   11 of 13 items passed, 378 s
            fail slew/func/SS: 3 pins over; worst eco_slew_124339/A 0.3414 ns (at most 0.32), eco_slew_024338/A 0.3281 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 379 s
    PASS  routing      6 of 6 items passed, 768 s
    figures: wire_length_um=9.8408e+05 period_ns=1.176 setup_slack_ns=0.037761 hold_slack_ns=0.008666

Setup at SS is +37.8 ps (release 1.0: +14.7 ps) and hold at FF +8.7 ps (release 1.0: +9.6 ps). Three inputs of the
ECO stage's slew repeaters are still over the slew limit, on the long nets that the stage buffers; the stage puts one
repeater on a net, and these nets need the slew at its input mended as well.

The two nets were select lines of the colour return, driven by an INVx1 that timing repair had put just east of the
fifth slice (u_slice4). Their wires ran 132 um and 96 um, against 40 um and 18 um from driver to loads, since the
route goes round the arms' mouth over the slice; the repeater, moved 17 um by legalization to beside its loads, left
nearly all that wire on the weak driver. The ECO stage now also doubles the drive of a driver of drive 1 or less on
each net that it buffers (four inverters, INVx1 to INVx2), and reads the repaired wires again, listing any pin still over
its 290 ps limit (none). Run top-22, the same route with the ECO of ad437cc, then gives::

    PASS  electrical   13 of 13 items passed, 254 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  routing      6 of 6 items passed, 760 s
    figures: wire_length_um=9.8407e+05 period_ns=1.176 setup_slack_ns=0.037756 hold_slack_ns=0.008666

Whole sign-off runs (signoff-1.1)
---------------------------------

A clean clone of 7cf1a3c built every layout into an empty build folder with ``make signoff``; the slices' DEF and the
top's are byte for byte those of runs p3 and top-22. Whole sign-off runs of the three levels on that build gave
SIGNOFF PASS at each (``runs/signoff-1.1.rst``). The slices' figures are the trial runs', 19.94 and 21.68 mW. The
top's run counts each slice with its own run and gives the block:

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

Release run (release-1.1)
-------------------------

``make -j3 signoff THREADS=8 SIGNOFF_SLICES_TOGETHER=1`` from a clean clone of 774e7b5 into an empty build folder gave
SIGNOFF PASS at all three levels, the ``goals`` check included, and every project check passed, in 3 h 5 min
(``runs/release-1.1.rst``). Its DEF are byte for byte those of signoff-1.1, and ``flow/handoff/power_groups.py`` gives
the table above unchanged: 19.94 mW a northern slice, 21.68 mW an eastern slice and 178.34 mW the block, against
25.0, 25.0 and 215.0 mW (release 1.0: 40.99, 41.35 and 344 mW).

Open
----

- The eastern slice's hold at FF is 3.7 ps below release 1.0's, as above.
- The survivors on the new logic (four of the trial runs, 8 and 12 of the whole runs) are argued from the RTL above
  without a formal proof.
