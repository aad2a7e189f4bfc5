eco-03: slew buffers in the top's ECO, withdrawn
=================================================

Sign-off run signoff-top-04 found 48 pins over the 0.32 ns slew limit at SS, on 23 nets of the top's logic along the
eastern edge of the northern arm, between x = 138 and 158 um and y = 186 and 232 um. Each is a net that the flow's
last repair had buffered to about 65 um and that the router then took round obstructions, so the routed wire is
longer than the repair assumed. Most drivers are already repair buffers (``load_slew*``, ``rebuffer*``), and one net
driven by a ``BUFx6f`` still reached 0.321 ns over 72 um, so the wire and not the driver sets the slew.

The trial added one ``BUFx4f_ASAP7_75t_R`` to each of the 23 nets in the ECO stage, midway between the driver and the
centre of its loads, legalized with every other cell locked, and routed the touched nets again. The partial sign-off
(``--only slack,electrical``) of that layout read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-top-04
     - eco-03
   * - Slew pins over the limit, SS
     - 48
     - 24
   * - Worst slew, SS
     - 0.489 ns (``load_slew20584/A``)
     - 0.502 ns (``eco_slew_121059/A``)
   * - Pins over, TT and FF
     - 16 and 10
     - 9 and 9
   * - Setup slack, SS
     - +45.1 ps
     - +21.4 ps
   * - Router violations after the ECO
     - 25,600
     - 25,962

The new buffers' inputs are now the worst pins: the router detoured the wires from the drivers to the buffers as it
had the whole nets, and the strip between the northern slices and the notch gained 362 violations. The slew misses
come from the routing congestion along that strip, which also holds most of the top's router violations, so more
buffers in the same strip cannot close them. The trial was withdrawn, the ECO stage is back to the hold fix alone,
and its rebuilt layout reads 25,600 router violations as before. The slew item stays open with the figures of
signoff-top-04, and its fix belongs with the routing of that strip.

Nothing else was run on the trial layout.
