handoff-02: the top's hand-off on a layout with router violations left
=========================================================================

``make handoff`` was run on d95b9ba, after the top's flow had moved to the unrotated eastern slices. The slices were
up to date from handoff-01. The top went from synthesis to GDS in 9 min 10 s at two threads, and its ECO stage left
98 router violations. The flow's own extraction of the top then stopped, as it does on a layout with shorts, so the
top's SPEF, and with it the top's Liberty, abstract and constraints, were not built, and the target failed with the
list of the nine missing views:

.. code-block:: text

   [ERROR RCX-0577] 74 faults of the layout; no parasitics are kept.
   handoff: missing build/handoff/pwp_top/pwp_top.lef
   ...
   handoff: FAIL, views missing

The GDS and netlist of the top were built. To try the rest of the top's hand-off stage, its sessions were run once
into a scratch folder with parasitics that ``checks/estimate_spef.tcl`` estimated from the routed database's global
routes. Every view was written there (Liberty at SS, TT and FF of 8.5 MB each, both modes' constraints, and the
abstract). The abstract had 3,195 signal pins, the 36 ``VDD`` and 36 ``VSS`` lines of M9 as supply pins, the L
outline as overlap, and 1,833 stripes on M6 and 2,453 on M7 between the corridors of the 1,833 reserved tracks of
each layer. Those views rest on estimated parasitics and are not part of the hand-off.

The sign-off command then timed the routed top on 614e99d, which has the same flow, with ``--only
timing,power,ir -j 2`` (36 minutes, most of it in the timing checks after slack):

.. code-block:: text

   FAIL  parasitics   4380 of 44537 loaded nets have no or partial parasitics (unrouted or open?)
   ERROR power        the parasitics do not fit the layout (net bus_repeater_u_slice1_quad_word1\[1\]13618 not found)
   OPEN  ir           (the same error)
   OPEN  electrical   port_buffers: rst_n meets logic with no buffer or pad between
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL pwp_top (not signed off): 6 passed; failed: power, parasitics; open: ir, electrical

The unannotated nets are those that the router left open or shorted, so the slack of this run is not a sign-off
figure. The power step could not find the bus repeaters' nets, whose names hold brackets, in the extracted
parasitics, so the top's power and static drop were not measured. Its mean clock arrival at its own registers was
489.8 ps at SS, 371.4 ps at TT and 304.3 ps at FF, with a port skew of 7.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Top, setup at SS and hold at FF, ``func``
     - +72.3 ps, +11.0 ps
   * - Flat timing, ``func`` setup at SS and hold at FF
     - +58.2 ps, +11.0 ps
   * - Flat timing, ``shift``
     - +7698.2 ps setup, +11.0 ps hold
   * - Core-domain skew over 48,054 registers
     - 33.8 ps at SS, 34.4 ps at FF
   * - Reset synchronizers, worst
     - +144.4 ps setup (core), +50.4 ps hold (AXI)
   * - Manufacturability rules, all three levels
     - 0 padding, 0 clock-layer and 0 reserved-track violations

Flat timing read the sign-off netlists and parasitics of handoff-01 for the slices and of this run for the top, and
found 120 drivers without parasitics. ``make check-rules`` checked the routed databases of all three levels, and
``reserved_track_top``, the one rules case on the top, was caught:

.. code-block:: text

   fault reserved_track_top: caught, exit 1: VIOLATION clk: wire on M7 (25.600, 1.984)

Both checks were run with ``EAST_SLICE_SETTINGS=flow/slice/settings.tcl``, because the default names a settings file
that does not exist. The excerpts ``timing_pwp_top.rpt``, ``flat_timing.rpt`` and ``rules.rpt`` in ``runs/reports``
come from this run. The top has no IR excerpt, and the IR report gives the two slice levels of handoff-01 alone.

The top's flow has since named the bus repeaters without brackets, buffered ``rst_n`` in its ECO stage and closed the
detailed route, and the checks' default now names the shared slice settings. handoff-03 follows on that flow.
