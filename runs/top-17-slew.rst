top-17: repeaters of the arm buses planned at placement
======================================================

Each slice returns 256 bits of colour and takes two quad words, so 1,141 nets of slices 5 to 7 cross ``u_slice4`` on
M7 and as many of slices 1 to 3 cross ``u_slice0`` on M6. Before, repair buffered them after each global route, where
the routes already ran round the crowded tracks. Sign-off then found the slew misses at those buffers' inputs, and an
ECO that buffered them again was taken back (eco-03-slew)::

    slew over the limit at 48 pins at SS, 16 at TT and 10 at FF (worst 0.489 ns against 0.32)   signoff-top-04

Plan
----

The placement stage now gives every such net one repeater (``BUFx4_ASAP7_75t_L``) in the channel beside the arm's
first slice, at placement and before any repair. Each net gets a track of its own over the first slice: the free
tracks (not reserved, not under a stack pad) are dealt out in the order of the pins along the slices' corner edge, evenly
over the arm's width, and the repeater stands on that track, its neighbours stepped over eight rows of the channel.
A slice output drives its repeater, which drives the corner's loads; a slice input is driven from its repeater. No
segment then runs further than the slice pitch (69.12 um) plus the jog to its track, which a ``BUFx4`` drives on M6 or
M7 (11.9 and 12.5 ohm/um, about 0.15 fF/um) well inside the 320 ps limit, and the router has a free track under every
net, so it has no cause to detour.

Repairs are kept off the repeaters and off their wires across the first slice until the global routes exist: at
placement a repair buffer on such a wire lands in the channel and takes a track of its own (137 router markers over
``u_slice4`` came from these in one trial). From the first repair round after global routing the wires are free, so
that a buffer for a load deep in the corner goes where the route runs.

Results
-------

The first version left the wires held through every stage. Sign-off (run top-b, on that layout) then found five pins
over the limit, all inverters that timing-driven placement had put deep in the corner before the repeaters existed::

    rebuffer7732/A   0.320000   0.385210   -0.065209 (VIOLATED)
    rebuffer7947/A   0.320000   0.363246   -0.043246 (VIOLATED)
    setup/func/SS: -0.01396 ns, u_slice7/pack_rsp_data[45] to u_packer.beat_data0[45]$_DFFE_PP_/D

Freeing the wires after the first global route closed both in the flow's extraction (worst slew 278 ps, setup
+44.4 ps at SS).

=====================================  ==============  =================  ==================
Figure                                 signoff-top-04  top-17, held wires  top-17, freed wires
=====================================  ==============  =================  ==================
Slew misses at SS after global route   --              0                  0
Slew misses at SS, flow's extraction   --              1 (356 ps)         0 (278 ps worst)
Slew misses at SS, sign-off            48              5 (385 ps)         see top-17 sign-off
Setup at SS, flow's extraction         --              -18.1 ps           +44.4 ps
Router violations                      25,600          0                  0
=====================================  ==============  =================  ==================

Capacitance and fanout had no miss in any of these runs.
