top-13: routing of the rotated slices
=====================================

Runs top-05 to top-13 worked on the 54,243 router violations of top-02. The slice's pins were spread along its
edges, the strips between slices and notch were widened to 5.4 um and fenced against repair buffers during global
routing, the notch ports were set back 72 nm from the notch, and the top's copy of the slice abstract was opened at
each pin. The count fell to 17,348::

    route: 17348 violations after detailed routing
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. Cure: fewer wires over
    blocks (most over u_slice0)

==========================  =========
Area                        Markers
==========================  =========
Eastern arm slices          11,682
Notch corner                3,164
Northern arm slices         889
Strips                      855
Channels                    719
==========================  =========

Two thirds lie on the eastern arm, where the slices stand transposed (MXR90). The kit's vias carry their M4 and M5
metal along the layer's preferred direction only, and M4 and M5 take rectangles only. In a transposed slice the
metal at each pin runs across the top's direction for that layer, so every via that the top lands on a pin makes a
cross or a T. A square pin only hides this from the router, because the slice's own wire still leaves the pin along
its axis, and the slice with square pins failed its own routing with 351 violations. The cure is a change of the
plan's floorplan: a second slice hardened in the rotated frame, or an eastern arm without a 90-degree rotation. Both
need the review that the plan's changes get, so the top stays open with this figure.

Global routing of top-13 also left setup at -108.8 ps at SS on the color return, from repeaters on nets that the
final full reroute detoured after repair.

Run top-14 (0d6fb70) put the fixes of signoff-top-01 into the flow: hold repair in both modes, 10 ps more hold
uncertainty at the slice clock pins, M3 jumpers that join the corner's bottom rails to the straps, padding and the
M6/M7 clock-trunk hold in every stage, and a repair round after the last full global route. On the RTL of the
reset-bypass and ready-pulse changes, global routing then stopped with 42 over-full edges, all in the gcells that
straddle the northern slices' east edge and the eastern arm's north edge. A scratch route past that stop ended with
40,682 markers, so top-13 stays the best routed top. Placement met timing (no negative slack at SS) and the
clock tree left +79.7 ps of setup at SS and +10.0 ps of hold at FF.

=====================  =================  ==================
Figure                 signoff-top-01     top-14, global route
=====================  =================  ==================
Hold, FF, func         -3.3 ps            +5.5 ps
Hold, shift, SS        -74.3 ps           +38.0 ps
Setup, SS              -96.2 ps           -62 ps
Padding, clock layers  37, 31             0, 0
=====================  =================  ==================
