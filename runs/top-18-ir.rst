top-18: static IR drop at the eastern slices
============================================

Sign-off's IR check on the top with the unrotated eastern arm (top-17) read twice the top's 2.0% at the eastern
slices. Run top-18a repeats it on a clean build of the same flow (b4032bd with 4ee26e9)::

    fail drop/VDD: 4.5587 % (at most 2), 28.7 mV at u_slice1 (247.004, 74.59)
    fail drop/VSS: 3.9844 % (at most 2), 25.1 mV at u_slice2 (316.392, 74.483)

Diagnosis
---------

The check sets each slice instance to the power of its own sign-off run (41.35 mW for ``pwp_slice_east``, 40.99 mW
for ``pwp_slice``) and feeds the mesh over the top's M9 pins. In ``ir/VDD.current.csv`` of top-18a the slice's current
enters the grid at three nodes on each M5 supply strap of its abstract, both ends and the middle, in nearly equal
parts: 1.40, 1.67 and 1.36 mA on one eastern VDD strap. From each node it runs along the strap to the nearest stack
and up through it. The eastern slice has 15 VDD straps 153.36 um long, so each carries 4.4 mA, against 1.6 mA on each
of the northern slice's 40 straps of 60.48 um. Its nearest stacks stood 5.2 um from the bottom ends, 5.6 um from the
top ends and 6.2 to 6.7 um from the middles.

Each stack was one cut on each of V5, V6 and V7. At sign-off's resistances (11.8, 8.2 and 8.2 ohm a cut, 0.463 ohm a
square on M5) a stack is 28.2 ohm, and the busiest eastern stack carried 0.72 mA, 20 mV of the 28.7 mV. The mesh of M8
rows and M9 columns is not the cause: in top-17 the top's own cells beside the eastern slices dropped no more than
0.72%.

Attempts
--------

1. Cuts. Each slice stack gets five V5 cuts across its strap (72 nm pitch) and three V7 cuts along its M7 pad (80 nm
   pitch), so that no cut stands closer than 48 nm to the next. V6 has room for one cut where a single-track M6 pad
   meets a single-track M7 pad, so each eastern stack takes a second M7 track two tracks away, with a second V6 cut
   and M7 pad. The northern stacks keep one M7 track, because the northern buses cross ``u_slice4`` on M7. Run
   top-18b, on that planner with the eastern slice's original twelve rows, read 2.80% (VDD) and 2.34% (VSS) at the
   eastern slices and 1.09% and 1.18% at the northern ones. Half of the remaining 17.6 mV was now the M5 run from a
   strap's end node to its first stack: 1.52 mA over 5.2 um of a 0.408 um strap, about 9 mV.

2. Rows where the current enters. The eastern layout's stack rows now start at the outline's south edge and end at
   its north edge, 2.1 um and 151.46 um, with 25 rows at 6.22 um, so that one row falls on the middle. The VDD stacks
   stand 0.8 um from the straps' south ends and 1.2 um from their middles, the VSS stacks 0.6 um from their north
   ends and 1.4 um from their middles, and the current of each strap now splits over 25 stacks. Each eastern stack
   takes a third M7 track and V6 cut. This is 7afcd68. The slice's own analysis, fed at the new points, reads 0.57%
   where it read 0.87%. Run top-18c, on the layout of 7afcd68 with the ECO of 5357ac1, passes both rails, and only
   the pending row, written for the miss, is left to remove::

       FAIL  ir           2 of 3 items passed, 584 s
               fail pending/*: nothing fails under the pending row pwp_top:ir: remove the row

A third attempt was not needed.

=================================================  ===============  ===============  ===============
Figure                                             top-18a          top-18b          top-18c
=================================================  ===============  ===============  ===============
Eastern slices' pins, VDD / VSS                    4.56% / 3.98%    2.80% / 2.34%    1.28% / 1.20%
Northern slices' pins, VDD / VSS                   --               1.09% / 1.18%    1.09% / 1.18%
Top's own cells, worst VDD / VSS                   --               --               0.63% / 0.41%
Eastern slice's own run, worst                     0.87%            0.87%            0.57%
Stacks in an eastern slice                         372              372              775
M6 tracks over ``u_slice0`` taken by stacks        24               24               51 (1,746 free, 1,161 needed)
M7 tracks over ``u_slice4`` taken by stacks        80               80               80
Setup at SS, sign-off slack check                  +50.7 ps (top-18b)                +14.7 ps
Router violations                                  0                0                0
=================================================  ===============  ===============  ===============

Cost and what was not checked
-----------------------------

The thirteen extra rows take 27 more M6 tracks over each eastern slice, where the eastern buses cross ``u_slice0`` on
M6. The worst setup path, from ``u_slice7``'s colour pins to the packer, lost 36 ps between top-18b and top-18c at
sign-off and still meets the clock; why a northern path moved was not traced. The new cuts' spacing and enclosure
follow the technology LEF (cut spacing 34 nm, end enclosure 24.25 nm), but the kit's DRC deck on the top had not
finished when this record was written; its verdict is the release run's. The slice's own sign-off run (signoff-
east-03) checked the eastern layout with the new stack points. Run top-18a gave no figures of the northern slices'
pins, which top-17 read at 1.89% and 1.99%.
