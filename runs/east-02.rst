east-02: both slice layouts with the completion buffer
======================================================

The scoreboard change (bank x[4] XOR y[1] and a completion buffer of 6 entries per bank) came in from main at commit
6a5ba97. The slice was synthesized once more, 13 768 cells against 13 140, and both layouts were rebuilt from that
netlist.

The eastern slice routed with no violation in 4 s of detailed routing. The northern slice did not close. The
router's count swung between 22 and 231 for 14 minutes and stopped at 34::

    Error: route.tcl, 29 route: 34 violations left, see build/pwp_slice/reports/route_drc.rpt
         15 Short   12 Lef58EolKeepOut   5 Lef58SpacingEndOfLine   1 Metal Spacing   1 Cut Spacing

All 34 lay between x = 83.9 and 91.1 um and y = 27.8 and 32.7 um, the corner where the 6.48 um corridor between the
scoreboard pair and the staging block meets the 4.4 um strip under the scoreboard pair. Every wire between the
eastern part of the slice and the rest turns there, and the placement put 116 cells into its 28 um2. The completion
buffer sits on the completion path from the east edge to the scoreboard, which crosses that corner. The corridor was
widened to 8.64 um (commit 2c4fa57), which moves the scoreboard pair 2.16 um west, to x = 51.30 um. The next run
routed with no violation in 16 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Northern, corridor 6.48
     - Northern, corridor 8.64
     - Eastern
   * - Commit
     - 6a5ba97
     - 2c4fa57
     - 6a5ba97
   * - Instances, routed
     - --
     - 19 171
     - 19 140
   * - Utilization, routed (target 53%)
     - --
     - 51.9%
     - 51.9%
   * - Global route usage, overflow
     - 24.40%, 0
     - 23.95%, 0
     - 23.90%, 0
   * - Router violations
     - 34
     - 0
     - 0
   * - Setup WNS at SS, flow
     - +40.7 ps at global route
     - +41.6 ps
     - +43.4 ps
   * - Hold WNS at FF, flow
     - +12.1 ps at global route
     - +11.2 ps
     - +12.4 ps
   * - Mean clock insertion at the registers, SS and FF
     - --
     - 218.4 and 130.1 ps
     - 190.8 and 111.6 ps

The eastern slice's power grid, stack positions and pins are unchanged from east-01, and so are the northern slice's
stack positions.

Sign-off on commit 2c4fa57, each level run whole with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - signoff-east-02 (eastern)
     - signoff-north-02 (northern)
   * - Setup, func at SS
     - +91.1 ps, staging free list to the request tag register
     - +72.5 ps, the same path
   * - Hold, func and shift at FF
     - +11.8 ps, a colour register's scan input
     - +12.5 ps, a quad word register's scan input
   * - IR drop at SS (share 1.0%)
     - VDD 0.68%, VSS 0.87%, at the scoreboard macros
     - VDD 0.85%, VSS 0.87%, at scoreboard bank 1 and staging pixel 0
   * - Routing, DRC, LVS
     - 0 violations, deck clean, 0 shorts and 0 opens
     - 0 violations, deck clean, 0 shorts and 0 opens
   * - Mutants, coverage
     - 28 of 30 and 17 of 20, 100% of lines and 98.5% of branches
     - 30 of 30 and 20 of 20, 100% of lines and 98.5% of branches
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The standard cells see at most 0.36% of drop in either layout (eastern VSS), and the worst drop of both layouts, 0.87%,
is at macro supply pins, as in east-01.

The mutant draw of the eastern level names its registers through ``u_slice``, so it draws other mutants than the
northern level's. Two of its 30 and three of its 20 control mutants survived, above the bars of 85% and 70%, in the
staging ready and read-pending logic and the scoreboard's bank select and bypass data
(``mutants/mutants.csv`` of signoff-east-02, numbers 3, 16, 95, 100 and 106). They need better bench steps.
