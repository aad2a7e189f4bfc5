handoff-04: the views and reports on the top's latest flow
==========================================================

``make handoff`` was run again on a2983a5, which takes the top's freed bus repeaters and the final scoreboard RTL
(the slice at 13,776 cells, the top's own logic at 22,853). It rebuilt all three levels and wrote every view in
7 min 20 s at two threads. Both the top's detailed route and its ECO left no router violation, so the flow's
extraction ran on the final top:

.. code-block:: text

   route: 0 violations after detailed routing
   eco: 0 violations after detailed routing
   handoff: build/handoff/pwp_slice/pwp_slice_func.sdc, mean clock arrival 191.7 ps
   handoff: build/handoff/pwp_slice_east/pwp_slice_east_func.sdc, mean clock arrival 198.2 ps
   handoff: build/handoff/pwp_top/pwp_top_func.sdc, mean clock arrival 397.7 ps
   block abstract: supply pins on M9 only, VDD 36, VSS 36 shapes
   handoff: every view of pwp_slice pwp_slice_east pwp_top in build/handoff

The sign-off command then ran ``--only parasitics,slack,power,ir`` on each level as in handoff-03 (the slices side by
side in 14.2 and 11.5 minutes, the top in 10.0), followed by the rules check and flat timing, and the excerpts in
``runs/reports`` were written again from these runs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``pwp_slice``
     - ``pwp_slice_east``
     - ``pwp_top``
   * - Setup at SS, ``func``
     - +45.1 ps
     - +50.8 ps
     - +84.9 ps
   * - Hold at FF, ``func``
     - +11.9 ps
     - +11.8 ps
     - +11.3 ps
   * - Static drop at SS, VDD and VSS
     - 0.85%, 0.87%
     - 0.68%, 0.87%
     - 0.64%, 0.77%, slices left out

.. code-block:: text

   func setup at SS (WNS, TNS ps)                 44.4 0     >= 0    pass
   core skew at SS, 49398 registers              51.3 ps   <= 100 ps  pass
   func hold at FF (WNS, TNS ps)                -3.3 -40    >= 0    FAIL
   shift hold at FF (WNS, TNS ps)               -3.3 -40    >= 0    FAIL
   flat timing: FAIL (report build/checks/flat/timing.rpt)

Flat timing fails hold at FF by 3.3 ps, from ``u_lane.head[42]`` to the output ``lane_quad1[7]``, where the top's
own run gives +11.3 ps. The likely cause, not yet traced, is that the flat session resolves the port budgets against
the mean arrival over the registers of all levels, which the slices' later registers move later, so the lane port's
outputs keep less hold margin there than in the top's own run. The top's flow must give those outputs the margin that
flat timing asks for. As in handoff-03, the top's drop
leaves out the slices' current and is not judged. The rules check found no violation at any level, and every rules
fault case was caught again on these layouts, the slice cases on both slice layouts.
