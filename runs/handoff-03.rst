handoff-03: every view of all three levels
=============================================

``make handoff`` was run on ed88451, with the scoreboard change in the slice's RTL, the top's routed ECO and the
corrected stage times of the flow rules. It rebuilt the three levels from synthesis (the slice at 13,768 cells) and
wrote every view of each in 11 min 14 s at two threads. The top's ECO stage left no router violation, so the flow's
own extraction of the final top ran, and its SPEF, Liberty at three corners, abstract and constraints were built for
the first time:

.. code-block:: text

   eco: 0 violations after detailed routing
   handoff: build/handoff/pwp_top/pwp_top_func.sdc, mean clock arrival 407.7 ps
   handoff: build/handoff/pwp_slice/pwp_slice_func.sdc, mean clock arrival 218.4 ps
   handoff: build/handoff/pwp_slice_east/pwp_slice_east_func.sdc, mean clock arrival 190.8 ps
   block abstract: M6 1833 reserved tracks from 0.016 um every 0.256 um, open 0.048 um each side
   block abstract: supply pins on M9 only, VDD 36, VSS 36 shapes
   handoff: every view of pwp_slice pwp_slice_east pwp_top in build/handoff

A second ``make`` of the views then found every file up to date (``make -q`` exit 0). Before the stage rule gave
its outputs the database's time, each call rebuilt the top from its slice abstracts.

The sign-off command then ran ``--only parasitics,slack,power,ir`` on each level, the two slices side by side at one
core each (19.2 and 14.3 minutes), then the top at two (14.1 minutes):

.. code-block:: text

   SIGNOFF PARTIAL pwp_slice (not signed off): 4 passed; not run: ...
   SIGNOFF PARTIAL pwp_slice_east (not signed off): 4 passed; not run: ...
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row pwp_top:ir: remove the row
   SIGNOFF FAIL pwp_top (not signed off): 3 passed; failed: ir; not run: ...

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``pwp_slice``
     - ``pwp_slice_east``
     - ``pwp_top``
   * - Setup at SS, ``func``
     - +62.5 ps
     - +77.1 ps
     - +36.2 ps
   * - Hold at FF, ``func``
     - +12.5 ps
     - +11.8 ps
     - +9.5 ps
   * - Power at SS
     - 41.05 mW
     - 41.19 mW
     - 14.91 mW, slices left out
   * - Static drop at SS, VDD and VSS
     - 0.85%, 0.87%
     - 0.68%, 0.87%
     - 0.70%, 0.73%, slices left out

The top's run gave each slice instance no power, and its power check noted that the power of ``pwp_slice`` and
``pwp_slice_east`` was only what Liberty and ``power.macro_mw`` state. The slices' own runs were partial, so the
top did not take their power from them. Its drop therefore leaves out the current of the eight slices, which crosses
the top's mesh, and it is not the top's figure against its 2.0%. The IR excerpt says so and forms no sum. The top's
drop has to come from a whole sign-off run of each level, as ``make signoff`` makes.

Flat timing on the three sign-off runs, and the rules check on the three routed databases:

.. code-block:: text

   func setup at SS (WNS, TNS ps)                 42.2 0    >= 0   pass
   func hold at FF (WNS, TNS ps)                   9.5 0    >= 0   pass
   core skew at SS, 49398 registers              62.6 ps  <= 100 ps  pass
   core skew at FF, 49398 registers              47.0 ps  <= 100 ps  pass
   shift setup at SS 7673.9, shift hold at FF 9.5
   top    padding 0, clock layers 0, reserved tracks 0 violations (and both slices 0, 0, 0)

The rules check looked at 9,893, 9,898 and 14,851 padded cells, 20, 17 and 111 clock nets above the leaf level, and
125,326 M6 and 82,977 M7 shapes at the top, none of them on a reserved track. Every rules fault case was run again
on these layouts and caught: the four slice layout cases and the missing DEF on the northern slice, the same four
with ``ROUTED_SLICE_DEF=build/pwp_slice_east/final.def`` on the eastern slice, and ``reserved_track_top`` on the top.
No case damages the top for padding or the clock layers, so those two rules were not seen to fail on the top.

Every excerpt in ``runs/reports`` comes from this run.
