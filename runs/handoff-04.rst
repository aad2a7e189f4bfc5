handoff-04: the views again on the top's latest flow
=======================================================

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

No sign-off command or project check was run on these layouts, so the excerpts in ``runs/reports`` stay those of
handoff-03.
