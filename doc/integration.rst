=====================================
Riohacha-PWP integration notes
=====================================

Riohacha-PWP is delivered as one hard block, ``pwp_top``, which you place in the shader core beside the tile buffer.
The block holds eight slices of identical logic and the top's own logic in an L-shaped outline around the tile
buffer. These notes give what you need to place, connect, time, power and route the block, and the rules that the
tile buffer and the shader must keep. The ports are specified in the interface specification, and the function and the reasons for each size in the
specification.

Figures that come from a run name it. The runs are listed in the project's run table.


Outline and slices
==================

The outline is an L of 469.08 x 469.08 um with a notch of 310.32 x 310.32 um at its northeast corner. The tile buffer
fills the notch. The block's origin is its southwest corner, and its abstract is a rectangle of 469.08 x 469.08 um
whose notch carries no obstruction and no overlap shape, so you can place the tile buffer there.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - Lower left, size (um)
     - Contents
   * - Corner
     - (0, 0), 158.76 x 158.76
     - The top's own logic, the rasterizer, AXI4-Lite, clock, reset and test ports, and the lane port
   * - Northern arm
     - (0, 158.76), 158.76 x 310.32
     - Slices 4 to 7 and the strip of port buffers along the notch's west edge
   * - Eastern arm
     - (158.76, 0), 310.32 x 158.76
     - Slices 0 to 3 and the strip of port buffers along the notch's south edge
   * - Notch
     - (158.76, 158.76), 310.32 x 310.32
     - Outside the block, for the tile buffer

Each slice is a hard block inside ``pwp_top``. You do not place the slices yourself, but their layouts, positions and
orientations decide where the tile-buffer pins stand. The table gives them as the final layout of release-1.0 has
them, which is where the specification's floorplan puts them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 22 18 20

   * - Instances
     - Layout
     - Origins (um)
     - Orientation
     - Size (um)
   * - ``u_slice4`` to ``u_slice7``
     - ``pwp_slice``
     - x 0, y 172.80 + 69.12 k
     - R0
     - 153.36 x 60.48
   * - ``u_slice0`` to ``u_slice3``
     - ``pwp_slice_east``
     - x 172.80 + 69.12 k, y 0
     - R0
     - 60.48 x 153.36

Slice 4 and slice 0 are nearest the corner (k = 0). The slices are 8.64 um apart, and a strip of 5.40 um lies
between each arm's slices and the notch.

The eastern slices are a second layout of the same logic. A slice turned by 90 degrees would put its transistor
gates across those of the rest of the chip, which a FinFET process forbids and the kit's DRC deck rejects. The
eastern layout therefore has the transposed outline, with its tile-buffer pins on its north edge and its pins to the
top on its west edge, and both layouts are placed unrotated. Both are built from one synthesized netlist of
``pwp_slice``, and ``pwp_slice_east`` only wraps it, so all eight slices have exactly the same logic. Every cell,
macro and slice of the block is placed in R0 or a mirror orientation.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Edge
     - Layer
     - Ports
   * - West edge of the corner
     - M4
     - ``clk``, ``rst_n``, ``rst_axil_n``, ``rast_``, ``axil_``, ``clk_axil_out``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - South edge of the corner
     - M5
     - ``lane_``
   * - West edge of the notch
     - M4
     - ``tbuf_`` of slices 4 to 7, slice 4 at the south
   * - South edge of the notch
     - M5
     - ``tbuf_`` of slices 0 to 3, slice 0 at the west

The corner's west edge holds 244 pins and its south edge 583. Each slice's 296 tile-buffer ports stand straight
across the strip from the slice's own pins, within the slice's length of the notch edge, so each notch edge holds
1184 pins. Each notch pin is 0.024 um wide and 0.3 um deep, and ends 0.072 um inside the notch edge, which is the
wide-metal spacing of M4 and M5, because the block's router treats the notch as an obstruction. Run the tile buffer's
wires 0.072 um into the outline to reach the pins, on the pin's layer and track. The abstract gives every pin shape,
and these counts and sizes are those of the abstract of release-1.0.


Port timing
===========

The input and output delays below are the time that the chip may use outside the block. On ``clk`` they count from
the block's mean clock arrival, the mean latency from the ``clk`` pin to the block's own registers, and not from the
``clk`` pin. Balance your tree so that the registers on your side of each port see ``clk`` at that mean arrival. The
AXI4-Lite ports count from the edge of ``clk_axil_out`` at its port, which is where your master takes its clock.
Every minimum delay is 0 ps, so your side must also give each input enough hold margin against the same reference.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Ports
     - Clock
     - Delay (ps)
     - Environment assumed
   * - ``rast_``
     - ``clk``
     - 530
     - BUFx2_ASAP7_75t_R driving each input, 4 fF on each output
   * - ``tbuf_``
     - ``clk``
     - 410
     - the same
   * - ``lane_``
     - ``clk``
     - 590
     - the same
   * - ``axil_``
     - ``clk_axil_out``
     - 1180
     - the same
   * - ``scan_in``, ``scan_out``, ``rst_n``, ``rst_axil_n`` in scan shift
     - ``clk`` at 10 ns
     - 700
     - the tester's budget

In functional mode nothing samples the chain ends, and each reset input only has to reach its synchronizer within
one ``clk`` period.

The mean clock arrival at the top's own registers, the reference of these budgets, is 380.1 ps at SS from the
``clk`` pin (release-1.0, flat timing). The top's tree delays its own registers by each slice layout's insertion delay
from its timing view, 159.8 ps for ``pwp_slice`` and 177.6 ps for ``pwp_slice_east`` at SS, so that every core
register of the block meets the 100 ps skew target. Flat timing of the whole block put the core clock's arrival
within 53.3 ps over all 49,398 core registers at SS and 43.3 ps at FF (release-1.0). The slices' registers, 43,544 of
them, arrive 24.7 ps later than the top's own on average at SS, so the mean over every register of the block is
401.9 ps.

The hand-off constraints of each mode give these delays with the reference point resolved on the final layout, so
you can time the block, or a netlist that contains it, with them and no other file.


Clocks
======

``clk`` is the core clock, 1176 ps (850 MHz), and it clocks every register of the block but the AXI4-Lite slave.
``clk_axil`` is ``clk`` divided by two in the block, through a clock gate whose enable toggles every cycle, and the
block forwards it on ``clk_axil_out``. Clock the AXI4-Lite master, or the bridge in front of it, from
``clk_axil_out``, and use only its rising edge. The block's tree balances the AXI registers with the core's, and
paths between ``clk`` and ``clk_axil`` inside the block are ordinary synchronous paths.

.. list-table:: ``clk_axil_out`` in each state
   :header-rows: 1
   :widths: 28 72

   * - State
     - Waveform
   * - Normal operation
     - Period 2352 ps, high for 588 ps (one ``clk`` phase), low for 1764 ps. Each rising edge follows a rising
       edge of ``clk``, every second one.
   * - ``rst_n`` alone
     - Unchanged, with the same phase.
   * - ``rst_axil_n`` alone
     - Unchanged, with the same phase.
   * - Both resets asserted
     - In the first ``clk`` cycle of the joint reset the gate stays closed, so one period lasts up to three ``clk``
       cycles (3528 ps). From the next cycle the divider runs as in normal operation, from a known phase. This
       holds for a joint reset that follows a rising edge of ``clk`` at which ``rst_n`` or ``rst_axil_n`` was
       high. After resets asserted from power-up the phase is free. No period is ever shorter than two ``clk``
       cycles.
   * - ``test_mode`` high
     - The gate is held open, and ``clk_axil_out`` equals ``clk``.

Every path between ``clk`` and ``clk_axil`` is timed for either phase, so a free phase needs no care in hardware. A
four-state simulation of the block's netlist, however, sees a known ``clk_axil_out`` only after such a joint reset, so
hold ``rst_n`` or ``rst_axil_n`` high for at least one rising edge of ``clk`` before you assert both.

In scan shift (``test_mode`` and ``scan_en`` high) every flop, the AXI domain's included, shifts on ``clk`` at
100 MHz. The block has 36 chains, four for each slice on ``scan_in[4s + c]`` and four of the top's own on bits 35 to
32. Tie ``test_mode`` and ``scan_en`` low in functional operation.


Resets
======

``rst_n`` resets the core domain and ``rst_axil_n`` the AXI domain. Both are asynchronous and active low, and the
block synchronizes each for assertion and release, so you may drive them from any source.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Reset
     - Minimum
     - Effect
     - What the other domain and the ports see
   * - ``rst_n``
     - 128 ``clk`` cycles
     - Every queue, count, slot, warp and counter and the ERROR register return to reset. After release each slice
       clears its scoreboard for 64 cycles and then accepts quads. The next bin has parity 0.
     - ``rast_ready`` and ``lane_valid`` drop one cycle after the reset is first sampled, and ``tbuf_req_valid``
       one cycle later. Tile-buffer responses, completions and credits are dropped until the clear ends.
       ``rast_ready`` rises 68 cycles after release. ``clk_axil_out`` keeps running, and AXI transfers complete.
   * - ``rst_axil_n``
     - 8 ``clk_axil`` cycles
     - The AXI4-Lite slave and the two configuration registers return to reset, and a transfer in flight is
       abandoned.
     - The AXI ready and valid outputs drop one ``clk_axil`` cycle after the reset is first sampled. The core keeps
       running, with the reset values of the configuration registers from then on.
   * - Both
     - Both of the above
     - Both of the above. The divider restarts from a known phase, except after resets asserted from power-up,
       when its phase is free.
     - As in the table of ``clk_axil_out``.

The interface specification gives every cycle of these sequences. Reset the AXI4-Lite master with ``rst_axil_n``, or
assert ``rst_axil_n`` only while no transfer is outstanding, because the slave abandons a transfer in flight.


Rules for the tile buffer and the shader
=========================================

A core reset must clear the work of the block outside it too, because the block cannot tell an old completion from
a new one. ``rst_n`` must also reset these:

* the request and completion paths of all eight tile-buffer banks,
* the shader's lane-port input,
* every warp that the shader has accepted from the block, which the shader cancels together with its queued
  tile-buffer writes.

Every read return still in flight, and that cancel, must end within 64 ``clk`` cycles of ``rst_n`` asserting, which
the 128-cycle minimum covers. After ``rst_n`` releases, no response, completion or credit for work issued before the
reset may reach the block. A completion of a cancelled warp would decrement the count of a new quad on the same
pixels and let its read pass a pending write, and an old credit would let a slice send more requests than its bank
holds.

Every request and completion carries a bin parity, and the tile buffer keeps one half for each parity. The block
sends no read request of bin N+2 to any bank before every write completion of bin N has returned from all eight
banks. You may therefore switch the half of parity P to a new bin at the first request of parity P that follows the
last completion of bin N. The block gives no other signal for it.

Each bank must also keep the port rules of the interface specification: it holds as many requests as the credits
that TBUF_CREDITS grants, returns one response per request with its tag, and returns exactly one completion for each
quad delivered on the lane port, with the quad's coverage mask, discarded pixels and quads included. Give software a
way to assert ``rst_n``, because a count underflow reported in ERROR needs a core reset.


Power
=====

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.63 V at the SS corner. Its supply pins are the
vertical lines of its mesh on M9, 1.6 um wide at a pitch of 12.96 um, each ``VSS`` line 1.0 um east of a ``VDD``
line, with the first ``VDD`` line at x = 6.54 um. There are 36 lines of each net. Those over the corner and the
northern arm run the full height of the outline, and those over the eastern arm end at the notch. Connect the
chip's grid to every M9 line. Below them the block's M8 lines run east and west, and via stacks take the mesh down
to the slices' M5 straps and to the top's own M1 to M5 grid in the corner, the channels and the strips.

The static IR-drop limit of the specification is 3% per rail, at the SS corner, with 1.5 mW taken for each of the 48
register files. The block spends all of it inside, 1.0% in the slices and 2.0% in the top, counted from the M9 lines,
so the drop of the chip's grid up to those lines is outside the block's share and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 24 16 22 38

   * - Level
     - Share
     - Worst drop
     - Run
   * - ``pwp_slice``
     - 1.0%
     - 0.85% VDD, 0.87% VSS
     - release-1.0, fed at the top's via stack positions
   * - ``pwp_slice_east``
     - 1.0%
     - 0.41% VDD, 0.57% VSS
     - release-1.0, fed at the top's via stack positions
   * - ``pwp_top``
     - 2.0%
     - 1.28% VDD, 1.20% VSS
     - release-1.0, at the eastern slices' supply pins, each slice at the power of its own run

The worst instance pins of each level are given in the IR report of the hand-off.

The block's power is given on the hazard-free workload at SS, as sign-off measures it, with each slice counted at the
power of its own layout's run. Each register file's read and write clocks are gated inside the slice, so its clock
pins see an edge only in cycles in which the port may be used.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - Level
     - Power
     - Goal
     - Run
   * - ``pwp_slice``, each of ``u_slice4`` to ``u_slice7``
     - 19.94 mW
     - 25.0 mW
     - release-1.1
   * - ``pwp_slice_east``, each of ``u_slice0`` to ``u_slice3``
     - 21.68 mW
     - 25.0 mW
     - release-1.1
   * - The top's own cells
     - 11.87 mW
     - none
     - release-1.1, with the top's 54 clock gates
   * - ``pwp_top``, the whole block
     - 178.3 mW
     - 215.0 mW
     - release-1.1, sign-off's own figure, each slice counted with its own run

Run release-1.1 is the release run of 1.1, one ``make signoff`` from a clean checkout of 774e7b5
(``runs/release-1.1.rst``); it gives SIGNOFF PASS at all three levels with these power goals met.

Most of this power rests on the register file's assumed figures. Each of the 48 register files is counted with the
1.5 mW that the specification assigns to it, 72 mW in all, and with the clock-pin power of its typical-only view,
about 57 mW in all behind the gates (6.42 mW a northern slice and 7.96 mW an eastern slice in run release-1.1). When
you budget the chip, replace both with the real macro's figures for the same activity: on this workload each port is
enabled in 21% to 29% of the cycles.


Routing over the block
======================

The block routes signals on M1 to M7. The slices use M1 to M5, and the top uses M1 to M7 over the corner, the
channels and the strips and M6 and M7 over the slices, where the long buses of the far slices and the clock trunks
run. M8 and M9 carry the block's power mesh and no signal.

Every fourth M6 and M7 track over the whole outline is reserved for chip routing that crosses the GPU. Both layers
have a pitch of 0.064 um with the first track 0.016 um from the outline's origin, and the reserved tracks are those
whose number, counted from 0 there, is a multiple of 4 (M6 horizontal, M7 vertical). The block places no wire and
no via on them, and its abstract leaves a corridor of 0.048 um on each side of each reserved track's centre open,
enough for a wire of minimum width at minimum spacing. Every other part of M1 to M9 over the outline is obstructed in
the abstract, so route over the block on those tracks only.

The project's rules check holds the routed databases of all three levels to the reserved tracks, the padding rule and
the clock layers. Its report is part of the hand-off.


Estimates
=========

The kit's register file, ``fakeregfile_64x64``, has a typical-only Liberty view, so every analysis adds a derate of
10% on it at every corner, on top of the 5% on-chip variation of the other cells. These figures rest on that view
and are estimates:

* every setup and hold figure of a path into or out of a register file, the scoreboard loop and the staging reads
  among them, and with them the slices' timing views at all three corners,
* the power of the register files, to which the analyses add the specification's 1.5 mW each on top of what the
  view gives, and therefore every power and IR-drop figure.


Hand-off views
==============

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``, with a ``manifest.txt`` that gives the
commit they were built on and a checksum of each file. A view that cannot be built fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``LEVEL.gds``
     - Layout with the cells' layouts merged in, and at the top with both slice layouts. The register files have
       no layout in the kit and stay empty cells, which you replace with the real macro.
   * - ``LEVEL.lef``
     - Abstract. The slices' abstracts obstruct M1 to M5. The top's obstructs M1 to M9 over the L outline only,
       with an overlap shape of the L and the corridors of the reserved M6 and M7 tracks open.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views at each corner, each written in a session of its own from the functional constraints without
       their driving cell, so that your drivers are counted once.
   * - ``LEVEL.v``
     - Final netlist after routing, with the scan chains stitched. At the top the slices are instances of
       ``pwp_slice`` and ``pwp_slice_east``, whose netlists are their own files.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics from the flow's own extraction of the final layout. The kit has one set of extraction rules, so
       the three files hold the same extraction. A slice's parasitics are read with ``-path`` for each of its
       instances.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode, written from the final layout with every port
       delay resolved against the level's mean clock arrival, so that they need no other file.
