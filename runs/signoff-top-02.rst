signoff-top-02 to signoff-top-04: the rebuilt top through sign-off
==================================================================

Both levels were rebuilt from a clean build folder on 2d08d58 (runs slice-05 and top-16) and went through the
sign-off command. The rebuilt slice reproduced the figures of signoff-slice-04 to the last digit and signed off
again (signoff-slice-05). The top of top-16 closed global routing in its sixth repair round with no overflow
(+4.0 ps setup at SS, +8.5 ps hold at FF), and detailed routing rested at 26,791 violations, against 23,665 for the
same flow in top-15.

signoff-top-02 ran with ``--record`` while a testbench change was landing in the same checkout, so its bench,
mutant and gate-level checks read a mixed tree (``unknown test slots``) and are not counted. signoff-top-03 ran the
whole top again on 86ecdfd, with the open items updated, and the layout checks gave the same figures in both runs::

    OPEN  routing      4 of 46 items passed
          fail rules/Cut_Short/V6: 202 ..., fail rules/Lef58CutSpacingTable/V3: 302 ... and 30 more
    OPEN  drc          3 of 37 items passed
          fail rule/FIN.S.1: 25465 of 'Exact vertical FIN pitch : 27nm' at (219.56, 150.90) ...
          fail rule/M4.S.2: 25441 of 'Min. horizontal spacing between M4 : 40nm' at (157.62, 159.04) ...
    OPEN  lvs          6 of 7 items passed
          fail shorts: 488 shorts: ... net7566 to tbuf_cpl_mask[18] ...
    OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -6.6e-05 ns (at least 0), scan_in[33] to u_lane.entry[0][444]$_DFFE_PP_/SI
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 53 pins over; worst _32162_/B2 0.4947 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.1475 % (at most 2), 13.5 mV at u_slice0 (206.753, 58.132)
    SIGNOFF OPEN pwp_top (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical

.. list-table:: The top before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-top-01 (top-13)
     - signoff-top-03 (top-16)
   * - Setup slack, SS
     - -96.2 ps
     - +47.2 ps
   * - Hold slack, FF
     - -3.3 ps (func), -74.3 ps (shift, reset port)
     - -0.066 ps at one scan input, both modes
   * - Slew over the limit, SS
     - 377 pins, worst 0.624 ns
     - 53 pins, worst 0.495 ns
   * - IR drop, VDD
     - 2.34%
     - 2.15%
   * - Shorts in the GDS
     - 677
     - 488
   * - Routing check markers
     - 17,348 left by the router
     - 37,890 (26,791 left by the router)
   * - Structure, crossings, constraints
     - failed
     - pass

The timing, crossing and structure fixes of the last session hold on the final layout. Setup is met, and the only
hold miss is one scan input into the lane-port stage, by 0.066 ps. The routing, DRC and LVS misses follow from the
eastern arm's transposed slices (review finding I5): 5,736 of the routing markers sit on the pins of ``u_slice0`` to
``u_slice3``, where every via onto an M4 or M5 pin makes a cross that the rectangle-only rule rejects, and the kit's
deck flags every rotated cell. Most of the rest lie at the notch corner and along the tile-buffer edge of the
northern slices, where the router detoured around them. The slew misses sit on such detoured nets. The drop is read
at the slices' supply pins: 2.15% at each of the four transposed slices and 1.90% at each northern one, while the
top's own cells reach at most 1.00%. The path from the eastern arm's M9 lines to the slices' straps therefore carries
the miss.

Every miss of signoff-top-03 is listed in the open items, so the command reports OPEN and no check fails. The
run wrote the top's figures to ``runs/signoff.csv``. Its mutant check caught 26 of 30 and 20 of 20. The survivors
are the slice's completion output held out of reset (``u_capture.pack_cpl``), bit 1 of one scoreboard count stuck at
0 in ``u_slice7``, the staging's read-pending reset value in ``u_slice3`` (which the slice's own port bench
catches), and one term of the packer's second-quad order stuck at 0. They still need better tests.

The DRC deck ran on 442 of the 2,209 windows, so its counts are a sample. Flat timing on the sign-off netlists and
parasitics of signoff-top-02 and signoff-slice-05 passed (flat-01): +52.8 ps setup at SS, +8.1 ps hold at FF, and
46.7 ps of core-domain skew through the hierarchy. Its 108 drivers without parasitics are tie cells, unread AXI
inputs and seven repair buffers in the top.

The four top survivors were each traced in the mutated netlist and run through all eleven bench runs with every top
output folded into a per-cycle trace, which matched the real RTL's in every run. Each is equivalent at the top's
ports under the specification's operation:

- The packer's second-quad order loses one prefix term, which matters only with slice 3 below the round-robin
  pointer and slices 0 to 2 above it. The priority mask is either all ones or the slices above the last one served,
  so that pattern never occurs (all 9 reachable masks checked against every ready pattern).
- Bit 1 of a scoreboard count stuck at 0: an increment commits only on zero counts, so a count is never above 1.
- The slice's completion output passed during its own reset: the top's capture register is held in reset in every
  such cycle, since the slice's reset lags the top's by one cycle and lasts at least 128.
- The read-pending reset value in ``u_slice3``: the top reads the slice's response registers only three cycles after
  a request to that slice, which reloads them first. The slice's port bench catches the same mutation at its level.
  In ``u_slice0``, the default select, the same mutation shows on ``lane_data`` while ``lane_valid`` is low, which
  the specification leaves undefined, so no test holds it.

These traces ran outside the repository and are not project checks.

Hold ECO and signoff-top-04
---------------------------

The one hold miss of signoff-top-03 is a scan input whose flow estimate read about 13 ps more hold than the
sign-off extraction. A new stage, ``eco``, takes the routed database, puts a delay cell (``HB1xp67``) before that
flop's scan input with every other cell locked, and routes the touched nets again. The first try legalized the cell
without the flow's padding, which the rules check caught (one padding violation), so the stage now pads as the other
stages do (38c956e). signoff-top-04 ran the whole top on that layout:

.. list-table:: The ECO
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-top-03
     - signoff-top-04
   * - Setup slack, SS
     - +47.2 ps
     - +45.1 ps
   * - Hold slack, FF
     - -0.066 ps
     - +10.7 ps
   * - Slew over the limit, SS
     - 53 pins
     - 48 pins
   * - Shorts in the GDS
     - 488
     - 473
   * - Routing check markers
     - 37,890
     - 36,514 (25,600 left by the router)

The router took the ECO as a change of the layout and ran its rounds again, which also took some violations out
elsewhere. Flat timing on the new layout (flat-02) gives +51.4 ps setup at SS and +10.8 ps hold at FF. The run ended
as follows, with every miss listed in the open items and figures written to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 37 items passed
          fail rule/FIN.S.1: 25184 of 'Exact vertical FIN pitch : 27nm' at (219.56, 150.90) ...
    SIGNOFF OPEN pwp_top (not signed off): 24 passed; open: routing, ir, drc, lvs, electrical
