top-17: routing the top with the unrotated eastern arm
=====================================================

Layout top-17 is the first top with ``u_slice0`` to ``u_slice3`` as the ``pwp_slice_east`` layout, placed in R0 on
the reserved-track phase (origins at x = 172.8 + k x 69.12 um, y = 0). It was built from the northern slice's views
and the eastern slice's first routed views, before the completion-buffer RTL. The router now leaves no violation,
against 17,348 in top-13 and 40,682 in the scratch route of top-14.

Global routing and the first detailed route
-------------------------------------------

With the repair rounds of the old flow, global routing ended in overflow and slew misses that the repair rounds
could not close::

    global route: after the full route slew 659 load 0 setup -325.3 hold 3.0
    global route: closing round 6, overflow 502, slew 100 load 0 setup -15.6 hold 3.0

The congestion map (``check_routability``, worst first) and the nets over their slew limit put the cause over
``u_slice4``. Of the 127 slew misses on the first global route, 52 were nets from ``u_slice5`` whose routes ran to
twice their half perimeter (``_07595_``: 85.4 um between pins, 167.6 um routed, 77.5 um of it on M7 and 48.5 um on M6).
The northern slice puts all 256 ``pack_rsp_data`` pins within 92.6 to 151.5 um of its 153.36 um south edge, so the
colours of slices 5 to 7 need 768 M7 tracks over 59 um of ``u_slice4``, where about 620 are free. The eastern layout
spreads the same pins over 41.5 to 152.7 um of its west edge. The repeaters that repair put in the crowded strip of the
channel then made the detours worse with every round.

The flow now gives every bus net of an arm one repeater at placement, in the channel beside the arm's first slice, on
a track of its own over that slice (run top-17-slew). After it the global route had no overflow, and the detailed
route left 2,921 markers, nearly all at the eastern slices' pins::

    ('over slice1', 'Metal Spacing', 'M4') 483      ('over slice1', 'Short', 'M5') 230
    ('over slice0', 'Metal Spacing', 'M4') 451      ('over slice0', 'Short', 'M5') 238

Pin windows
-----------

The eastern slice's west pins stand three M4 tracks (0.144 um) apart, and the top's abstract opened only 0.048 um of
the obstruction on each side of a pin. A sliver of obstruction 0.024 um wide stayed between each pair of pins, which
the router takes for wide metal within spacing of both pins, and it then reached the pins by vias into the M5
obstruction. The windows now reach 0.072 um on every edge whose pins are three tracks apart, so that they join, and
0.072 um past the last pin of each group. Then 137, and after the repair hold of run top-17-slew, 0 markers were left.

Checks at the notch corner and along the strips
-----------------------------------------------

==============================================================  =============================================
Check                                                           Result on top-17
==============================================================  =============================================
Each ``tbuf_`` port straight across from its slice pin          329 ports traced through one buffer, 0 um off
Colour-return pins spread over the edge facing the corner       northern slice 59 of 153 um, eastern 111 of 153 um
M6 and M7 stack pads in the northern strip                      48 M6 tracks, 3 M7 tracks
M6 and M7 stack pads in the eastern strip                       2 M6 tracks, 154 M7 tracks (across the strip)
M7 tracks over ``u_slice4``                                     2,397, 1,797 after reservation, 80 to stacks
Bus nets over ``u_slice4`` and ``u_slice0``                     1,141 each, 66% of the free tracks
Cell density where both arms' buses enter (130 to 158.76 um)    28.9% (14.5% over the whole corner)
Cell density of the start bands and strips                      5.9% north band, 13.4% east band, 15.5% and
                                                                20.0% in the strips
==============================================================  =============================================

The clock trunks on M6 and M7 were not counted by track; the router left no marker on them. The remaining
congestion is in the channel beside ``u_slice1`` (tightest gcell 122% of what detailed routing can fill, 4.9 to 5.7%
of the die over 100% in the flow's global route).

Sign-off's routing check
------------------------

Sign-off's own checker found 2,820 M5 shorts, 60 M5 and 40 M4 spacing markers and 4 M4 shorts on the same kind of
layout (run top-a), every one at a slice pin against the obstruction of the plain abstract, which stands 23 nm past
the slice's outline (``RECT 0 -0.023 153.36 60.503``) and so meets every wire that reaches a pin. The top's sign-off
configuration now names the abstracts that the top was routed against, with the windows; the merged GDS is the check
of what the windows claim.

=================================  ============  ============  ============
Figure                             top-13        top-17 first  top-17
=================================  ============  ============  ============
Router violations                  17,348        2,921         0
Global route overflow              0             0             0
Slew misses after global route     --            127           0
Setup at SS after global route     -108.8 ps     -57 ps        +35.8 ps
Hold after global route            --            --            +4.9 ps
=================================  ============  ============  ============

The northern slice's pin plan is outside the top's flow, and the spread of its colour pins is left as it is; the
repeater plan makes up for it.
