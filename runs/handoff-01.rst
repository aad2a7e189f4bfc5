handoff-01: hand-off views and reports of both slice levels
=============================================================

``make handoff`` was run on 9aadbb4 with the slices' own layouts, built from scratch in the same build folder
(``pwp_slice`` in 7 min 51 s at two threads, then ``pwp_slice_east``). Every view of both slice levels was written:
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under each corner's name, and the constraints of both modes. The top
had no final layout in this build, so its views were not built and the target failed on them, as it must.

The constraint sessions give each layout's mean clock arrival at SS, the reference of every port budget:

.. code-block:: text

   handoff: build/handoff/pwp_slice/pwp_slice_func.sdc, mean clock arrival 223.5 ps
   handoff: build/handoff/pwp_slice_east/pwp_slice_east_func.sdc, mean clock arrival 169.7 ps

The sign-off command then timed both layouts and analysed their power and static drop, one level after the other, each
with ``--only timing,power,ir -j 2`` (11.5 and 9.9 minutes, at most 2.7 GB in one process):

.. code-block:: text

   SIGNOFF PARTIAL pwp_slice (not signed off): 10 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL pwp_slice_east (not signed off): 10 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pwp_slice``
     - ``pwp_slice_east``
   * - Setup at SS, ``func``
     - +71.9 ps
     - +76.1 ps
   * - Hold at FF, ``func``
     - +12.5 ps
     - +12.1 ps
   * - Power at SS
     - 41.03 mW
     - 41.18 mW
   * - Static drop at SS, VDD and VSS
     - 0.81%, 0.87%
     - 0.68%, 0.87%
   * - Worst pin
     - staging register files, pixels 2 and 0
     - scoreboard register files, banks 1 and 0

The figures of ``pwp_slice`` equal those of signoff-slice-07, so the layout that the merged flow builds is the same
as before. Both levels keep within their 1.0% share of the static drop. The excerpts ``timing_pwp_slice.rpt``,
``timing_pwp_slice_east.rpt`` and ``ir.rpt`` in ``runs/reports`` were written from these runs by ``make reports``.
The sum with the top's share, flat timing and the rules report need the top's final layout and were not written.

``checks/rules.py`` was run by hand on both routed slices with the shared slice settings, because ``make
check-rules`` also reads the top, and each fault case of the rules on a slice layout was run on each:

.. code-block:: text

   slice  padding 0, clock layers 0, reserved tracks 0 violations
   slice_east padding 0, clock layers 0, reserved tracks 0 violations
   fault padding_neighbour: caught, exit 1: VIOLATION u_control.active_q$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) and _13556_ 0.000 um apart
   fault clock_trunk_on_m3: caught, exit 1: VIOLATION clknet_0_clk: 25.536 um on M3 at (72.387, 1.299), away from its pins
   fault reserved_track_slice: caught, exit 1: VIOLATION clk: wire on M6 (19.984, 12.800)
   fault reserved_via_slice: caught, exit 1: VIOLATION clk: via on M6 (40.009, 15.360)
   fault rules_without_layout: caught, exit 1: slice: FAIL cannot read the inputs: no file

The same four layout cases with ``ROUTED_SLICE_DEF=build/pwp_slice_east/final.def`` were caught on the eastern
layout too (padding at ``u_slice/u_control.active_q``, 24.336 um of M3 on ``clknet_0_clk``, the M6 wire and the M6
via). The case file has no case of its own for the eastern level, so that run used the northern cases' edits and
checked the damaged eastern DEF with the shared slice settings. The top's case ``reserved_track_top`` was not run,
because this build had no routed top.
