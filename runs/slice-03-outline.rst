slice-03: outline from the first synthesis
==========================================

The first-cut slice outline (153.36 x 68.04 um, 2840 sites by 252 rows) was sized for depth 48 with taps, padding and
hold buffers. At depth 48 the placed slice filled 43.3% of it, so the outline was re-derived for 53% of the routed
slice. The width stays at 153.36 um because it sets the number of M6 and M7 tracks over each slice for the color
buses. The height dropped to 224 rows (60.48 um), for a routed estimate of 51.6% with the cells growing by 15% from
placement to routing.

The first run at 224 rows stopped in the power grid stage::

    [ERROR PSM-0069] Check connectivity failed on VDD.

The scoreboard register files then overlapped the staging block's x range, and their 2 um halos left no row between
the two groups, so the eastern part of the rails lost its connection to the straps. The scoreboard pair moved 6.48 um
west, to x = 54.54 um, and the grid passed. It moved again, to 53.46 um, when the routed run spaced the staging pairs 1.08 um apart. slice-04 routed the slice at 50.9% utilization (cells, taps, buffers and
macros over the core), under the 53% target.
