top-17: static IR drop with both slice layouts
==============================================

Sign-off's IR check feeds each supply over the top's 36 M9 pin shapes and counts every slice with the power of its
own sign-off run (41.05 mW for ``pwp_slice``, 41.19 mW for ``pwp_slice_east``, both on the completion-buffer RTL).
A run without those reports (top-b) counted the slices at 0 W and read 0.69%, which is no figure for the top's share.
Run top-c, on the layout of the rebuilt slices before the final ECO, reads::

    fail drop/VDD: 4.5406 % (at most 2), 28.6 mV at u_slice1 (247.004, 74.59)
    fail drop/VSS: 3.9686 % (at most 2), 25 mV at u_slice2 (316.392, 74.483)

Drop by region
--------------

The worst drop of each region, from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of top-c:

==================================================  ===========  ===========
Region                                              VDD          VSS
==================================================  ===========  ===========
Eastern slices' supply pins (``u_slice0`` to 3)     4.53-4.54%   3.96-3.97%
Northern slices' supply pins (``u_slice4`` to 7)    1.88-1.89%   1.99%
Top's cells in the northern start band and strip    0.71%        0.56%
Top's cells in the corner                           0.63%        0.72%
Top's cells in the eastern channels                 0.68%        0.72%
==================================================  ===========  ===========

The top's own cells beside the eastern slices drop no more than 0.72%, so the mesh of M8 rows and M9 columns that
feeds the eastern arm is sound to its via stacks. The miss lies between the M8 rows and the eastern slices' supply
pins: the via stacks at the 372 points of the eastern layout's record and the slice straps that they land on. Each
stack is one cut on each of V5, V6 and V7. An eastern slice has 15 straps of each supply, 153.36 um long, against the
northern slice's 40 of 60.48 um, and the eastern slice's own run reads 0.68% and 0.87% with its straps fed only at
those points. The unrotated slices read about twice the 2.15% of the transposed ones in signoff-top-04, whose stacks
landed on M9 columns directly.

The grid was not changed in this run. The next step is to read the current of the stacks in ``ir/VDD.current.csv``
of the eastern arm, and to land the eastern stacks on M9 columns at the stack positions, as the transposed arm's
did, or to give each stack two cuts a layer, whichever the current shows. The northern slices' VSS reads 1.99%, with
no margin to the top's 2.0%.

=================================  ================  ==============
Figure                             signoff-top-04    top-17 (top-c)
=================================  ================  ==============
VDD, worst                         2.15%             4.54%
VSS, worst                         2.16%             3.97%
Northern slices' pins, VDD / VSS   1.90%             1.89% / 1.99%
Top's own cells, worst             1.00%             0.72%
=================================  ================  ==============
