=====================================
Riohacha-PWP integration notes
=====================================

Riohacha-PWP is delivered as one hard block, ``pwp_top``, with the eight slices ``pwp_slice`` inside it. Its outline
is an L of 469.08 x 469.08 um with a notch of 310.32 x 310.32 um at the northeast corner, which the tile buffer fills.
The rasterizer, AXI4-Lite, clock, reset and test ports are on the west edge of the southwest corner, the lane port is
on its south edge, and the tile-buffer ports of all eight slices line the two notch edges. These notes give the rules
that you must keep when you place the block in the shader core and the chip. The ports themselves are specified in
the interface specification.


Resets
======

The block synchronizes both resets itself, for assertion and release, so you may drive ``rst_n`` and
``rst_axil_n`` from any source. Hold ``rst_n`` low for at least 128 ``clk`` cycles and ``rst_axil_n`` for at least
8 ``clk_axil_out`` cycles.

``rst_n`` must also reset the parts of the tile buffer and the shader that hold the block's work:

* the request and completion paths of all eight tile-buffer banks,
* the shader's lane-port input,
* every warp that the shader has accepted from the block, which it cancels together with its queued tile-buffer
  writes.

Every read return still in flight, and that cancel, must finish within 64 ``clk`` cycles of ``rst_n`` asserting.
After ``rst_n`` releases, no response, completion or credit for work issued before the reset may reach the block.
A completion of a cancelled warp that arrives later would decrement the count of a new quad on the same pixels and
let its read pass a pending write, and the block cannot detect that.

Without the bank reset an old request could also return its credit after the scoreboard clear, on top of the credits
that the slice has just loaded, and the slice would send more requests than the bank can hold.

Give software a way to assert ``rst_n`` for the block. The interface specification requires a core reset after ERROR
reports a count underflow, because the block's bin accounting is undefined from then on.

A reset of the AXI domain alone abandons a transfer in flight. Reset the AXI4-Lite master with ``rst_axil_n``, or
reset the AXI domain only while no transfer is outstanding.


Bins in the tile buffer
=======================

Every request and completion carries the bin parity, and the tile buffer keeps one half for each parity. The block
gives no separate signal when a half may pass from bin N to bin N+2. Instead it sends no read request of bin N+2 to
any bank before it has received every write completion of bin N from all eight banks. You may therefore switch the
half of parity P to the new bin at the first request of parity P that follows the last completion of bin N.


AXI clock
=========

``clk_axil_out`` is the block's AXI clock, ``clk`` divided by two through a clock gate, forwarded to a port. Clock the
AXI4-Lite master, or the clock-domain bridge in front of it, from ``clk_axil_out``. The AXI4-Lite ports are timed
against it with 1180 ps of input and output delay.

The clock is high for one ``clk`` phase (588 ps) in every 2352 ps period, so use only its rising edge. Its rising edges
coincide with every other rising edge of ``clk``. Neither reset alone stops it or moves its phase. At the start of a
joint reset the divider can skip one cycle, so one period then lasts three ``clk`` cycles, and no period is ever
shorter than two. With ``test_mode`` high the gate is held open and ``clk_axil_out`` equals ``clk``. Tie ``test_mode``
low in functional operation.


Floorplan
=========

Rotated gates
-------------

The four slices of the eastern arm are placed in the transposed orientation MXR90, which turns their transistor gates
by 90 degrees against those of the rest of the chip. A production FinFET process forbids rotated gates, and so does
the ASAP7 kit's DRC deck, which the plan had taken to allow them. The deck flags the fins, gates and active areas of
every rotated cell, and the router cannot reach the rotated slices' M4 and M5 pins without breaking the
rectangle-only rule (review finding I5). The eastern arm therefore needs a slice laid out in its own orientation, or
a floorplan without the rotation, and until then the top does not pass DRC, LVS or routing.

Reserved tracks
---------------

Every fourth M6 and M7 track over the whole outline is left free for chip routing that crosses the GPU. Both layers
have a pitch of 0.064 um, with the first track 0.016 um from the outline's origin. Counting the tracks of each layer
from there, with the first track numbered 0, the reserved tracks are those whose number is a multiple of 4. The
block places no wire and no via on them, and its LEF view leaves them open. Route over
the block on those tracks only, and on M8 and M9 nowhere, because M8 and M9 carry the block's power mesh.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - West edge of the corner
     - ``clk``, resets, ``rast_``, ``axil_``, ``clk_axil_out``, ``test_mode``, ``scan_``
   * - South edge of the corner
     - ``lane_``
   * - Notch west edge
     - ``tbuf_`` of slices 4 to 7, slice 4 at the south, on M4
   * - Notch south edge
     - ``tbuf_`` of slices 0 to 3, slice 0 at the west, on M5

Each notch pin is 0.024 um wide and 0.3 um deep, and stands 0.072 um back from the notch edge, the wide-metal spacing
of M4 and M5. The router treats the notch as an obstruction and marks every pin nearer to it. Run the tile buffer's
wires 0.072 um into the block's outline to reach the pins, on the pin's layer and track.


Power
=====

The block has one supply, VDD, and its ground, VSS. Its mesh on M8 and M9 covers the whole outline with pairs of
lines 1.6 um wide and 1.0 um apart, mostly at a pitch of 12.96 um, and the supply pins are the M9 lines. Connect the
chip's grid to every M9 line. The block's static IR-drop limit of 3% per rail is counted from those lines, so the
drop in the chip's grid up to them belongs to the chip's budget. Each of the 48 macros is taken at 1.5 mW.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The top with the eight slices merged, from the routed databases.
   * - LEF
     - Abstracts of ``pwp_top`` and ``pwp_slice``, with pins, obstructions and the open reserved tracks.
   * - Liberty
     - Timing models of ``pwp_top`` and ``pwp_slice`` at the SS and FF corners, for the functional and scan shift
       modes.
   * - Netlist
     - Verilog of ``pwp_top`` and ``pwp_slice`` after routing, with scan chains stitched.
   * - SPEF
     - Parasitics of each level from the routed databases.
   * - SDC
     - Constraints of each level in the functional and scan shift modes.

The macro's Liberty view is typical only, with a 10% derate added in every analysis, so every timing and power figure
that rests on it is an estimate.
