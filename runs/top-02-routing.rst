top-02: first routing of the top
================================

The top went through scan stitching, the clock tree and global routing without overflow, but detailed routing ended
after nine rounds with 54,243 violations, so extraction refused the layout and no SPEF was written.

Two causes account for most of them. The slice's pins toward the top stood on adjacent M5 tracks, with all 256
``pack_rsp_data`` pins inside 42 um of the south edge, so the buses of slices 5 to 7 competed for about 490 free M7
tracks over the northern arm for 768 nets. In the eastern arm the slices stand transposed, their south edge faces west,
and every pin needed a via on a 0.048 um pitch. Second, each of the 2,368 tile-buffer ports on the notch edge made a
1 nm short against the notch, which the router takes as an obstruction.

Global routing also reported the setup miss that the RTL then fixed::

    slow WNS -60.0 TNS -1106  slice pack_rsp_data -> packer select -> u_lane.entry

The fix that followed spreads the slice's pins over its whole south and east edges, changes the shape of the notch
ports, and registers the color return once more in the top.

===============  ==========  ==========
Stage            Setup, SS   Hold, FF
===============  ==========  ==========
Placement        -112.5 ps   --
Clock tree       -173.0 ps   +10.0 ps
Global route     -60.0 ps    +11.8 ps
===============  ==========  ==========
