east-01: first eastern slice layout
===================================

The eastern slice is the slice's synthesized netlist inside a wrapper of the same ports, laid out in the transposed
outline of 60.48 x 153.36 um (1120 sites by 568 rows) by the same stage scripts as the northern slice, with its own
settings file. This run on commit 13098c4 is its first layout, and the northern slice was rebuilt beside it from the
same synthesis to see that the split of the settings left it as it was.

The staging macros stand in one column on the east edge with their pins facing west, because the pins to the top are
on M4 at the west edge and M4 cannot cross a macro. The scoreboard pair stands in the southeast corner. The floorplan
stage placed them as planned::

    macro u_slice/u_staging.g_pixel\[0\].u_sram.u_macro R0  at   52.110  125.280
    macro u_slice/u_staging.g_pixel\[3\].u_sram.u_macro R0  at   52.110   41.040
    macro u_slice/u_scoreboard.g_bank\[0\].u_bank.u_sram.u_macro MY  at   29.700    0.000
    pins: 296 on the north edge from 0.588 to 51.756 um, closest 2 tracks apart
    pins: 388 on the west edge from 0.684 to 152.748 um, closest 6 tracks apart

The global route used 24.75% of the resources with no overflow, and the detailed route closed with no violation in
5 s, against 363 s for the northern slice, whose colour pins crowd the staging channels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Northern slice
     - Eastern slice
   * - Instances, routed
     - 18 976
     - 18 375
   * - Utilization, routed (target 53%)
     - 51.1%
     - 50.6%
   * - Global route usage, overflow
     - 24.07%, 0
     - 24.75%, 0
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS, flow
     - +61.8 ps
     - +71.3 ps
   * - Hold WNS at FF, flow
     - +13.0 ps
     - +13.0 ps
   * - Mean clock insertion at the registers, SS and FF
     - 223.5 and 131.8 ps
     - 169.7 and 98.3 ps
   * - Via stacks a supply
     - 200
     - 180 VDD, 192 VSS

Every database of the northern slice from the floorplan to the routed DEF is byte for byte the one built on main
before the split, so its figures are unchanged.

The eastern slice's clock reaches its registers about 54 ps earlier at SS than the northern slice's, because its
clock pin sits in the middle of its long edge. The top must balance the two layouts' pins for flat skew.

Sign-off of this layout (signoff-east-01) passed 28 checks and failed only ``record``, because ``runs/signoff.csv``
had no row for the new level yet. The later runs on the merged RTL record it.

.. list-table:: signoff-east-01
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - Setup, func at SS
     - +76.1 ps, scoreboard bank 0 read data to the dispatch credit counter
   * - Hold, func and shift at FF
     - +12.1 ps, ``tbuf_rsp_data[73]`` to its input register
   * - IR drop at SS (share 1.0%)
     - VDD 0.68%, VSS 0.87%, both at the scoreboard macros' supply pins; standard cells at most 0.31%
   * - Routing, DRC, LVS
     - 0 violations, deck clean (258 rules), 0 shorts and 0 opens
   * - Mutants, coverage
     - 27 of 30 and 17 of 20 caught, 100% of lines and 98.2% of branches
   * - Verdict
     - SIGNOFF FAIL on ``record`` alone

The northern slice's IR drop was read again on the same commit (east-01-ir, ``signoff run --only ir`` on its routed
layout) to settle the M4 straps for both layouts. It reads VDD 0.81% and VSS 0.87%, both at staging macros' supply
pins, with the standard cells at most 0.29%. In both layouts the worst drop is at the macros' own supply pins, which M4
straps in the rows would not reach, so the rails and M5 straps stand without them.
