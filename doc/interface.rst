===========================================
Riohacha-PWP ports and registers
===========================================

This document specifies what you see at the ports of ``pwp_top`` and ``pwp_slice`` and in the AXI4-Lite registers.
It is written so that you can build a testbench and its reference model from it alone. The function behind the
ports, the pipeline and the resets are described in the specification.

Every port is on ``clk`` unless the table says otherwise. Every bus is a flat packed vector, and bit 0 of every
per-slice vector belongs to slice 0 (for a per-slice field of n bits, slice s uses bits [n*s +: n]). A pulse is high
for one cycle and has no back-pressure. Quad words use the 33-bit format of the specification, and the rasterizer
sends bits 31 to 0 of it.


Top-level ports
===============

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1176 ps.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. It is synchronized inside for assertion and release. Minimum length
       128 ``clk`` cycles.
   * - ``rst_axil_n``
     - in
     - 1
     - AXI reset, active low, asynchronous. It is synchronized on ``clk_axil`` for assertion and release. Minimum
       length 8 ``clk_axil`` cycles.
   * - ``clk_axil_out``
     - out
     - 1
     - ``clk_axil`` (``clk`` divided by two, high for one ``clk`` phase in two cycles), forwarded for the AXI4-Lite
       master. The AXI4-Lite ports are timed against it.
   * - ``test_mode``
     - in
     - 1
     - Static. High selects the raw reset inputs as the flops' reset and holds the divider gate open.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 36
     - Chain inputs. Chain c of slice s is bit 4s + c, and bits 35 to 32 are the top's chains.
   * - ``scan_out``
     - out
     - 36
     - Chain outputs in the same order. The RTL ties them to 0, and the flow stitches the chains.

Rasterizer port
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``rast_valid``
     - in
     - 2
     - Lane valids. Any combination is allowed. Lane 0 is older than lane 1.
   * - ``rast_quad0``
     - in
     - 32
     - Lane 0 quad word, bits 31 to 0.
   * - ``rast_quad1``
     - in
     - 32
     - Lane 1 quad word, bits 31 to 0.
   * - ``rast_eob``
     - in
     - 1
     - End-of-bin marker. The bin ends after the lanes of the same transfer. It may come with no valid lane.
   * - ``rast_ready``
     - out
     - 1
     - Registered. A transfer happens in a cycle in which ``rast_ready`` is high and ``rast_valid`` is not zero or
       ``rast_eob`` is high.

The rasterizer may change its lanes and marker in any cycle, because only a cycle with ``rast_ready`` high is a
transfer. A quad with a coverage mask of zero is accepted and treated like any other quad. It passes the scoreboard, is
delivered on the lane port and gets a completion.

``rast_ready`` is low while the top is in reset. Otherwise it comes from a flop, and it is low in the cycle after the
top sees any of these, and only then:

* a slice in reset or in its scoreboard clear,
* a slice queue that would have fewer than 5 free entries, counting every quad and token charged so far (room for the
  transfer that may be accepted in the same cycle and the one after it),
* accepted end-of-bin markers of two bins that are not yet retired, so that the next transfer would open bin N+2
  (this holds back a lone marker too),
* an accepted transfer that carries a lane and ``rast_eob``, because the tokens follow the lanes one cycle later.

While no hazard and no lane-port back-pressure occurs, ``rast_ready`` stays high but for the last case, and the block
accepts two quads per cycle. A two-pixel-wide vertical or two-pixel-tall horizontal primitive keeps at least 1980
quads per 1000 cycles once its completions return, over any number of bins of at least 1024 quads, with each read
answered within 9 cycles of its request, as the specification's section Throughput states.

Tile-buffer port
----------------

Each slice has its own bank. The bank must keep these rules:

* It holds at least as many requests as TBUF_CREDITS grants (8 after reset, 15 at most) and returns one credit with
  ``tbuf_req_credit`` for each request that it dequeues, never more.
* It returns one response per request, with the request's tag. Responses may come in any order.
* It returns exactly one completion for each quad delivered on the lane port, with the quad's index, coverage mask and
  parity, whatever pixels the shader wrote or discarded. A quad that the shader discards in full still gets one.
* It is reset by ``rst_n`` as the integration notes state.

The slice does not check a response's tag against the slot state. A response for a slot that is not waiting would
mark that slot ready, so the bank must never send one.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``tbuf_req_valid``
     - out
     - 8
     - Read request, at most one per slice per cycle, sent only with a credit.
   * - ``tbuf_req_quad``
     - out
     - 72
     - 9-bit quad index per slice.
   * - ``tbuf_req_tag``
     - out
     - 48
     - 6-bit staging slot per slice.
   * - ``tbuf_req_parity``
     - out
     - 8
     - Bin parity of the request.
   * - ``tbuf_req_credit``
     - in
     - 8
     - Pulse. The bank dequeued one request of that slice.
   * - ``tbuf_rsp_valid``
     - in
     - 8
     - Pulse. Read response, never back-pressured.
   * - ``tbuf_rsp_tag``
     - in
     - 48
     - Slot of the response.
   * - ``tbuf_rsp_data``
     - in
     - 2048
     - 256 bits per slice, pixel p at [64p +: 64] of the slice's field.
   * - ``tbuf_cpl_valid``
     - in
     - 8
     - Pulse. Write completion, never back-pressured.
   * - ``tbuf_cpl_quad``
     - in
     - 72
     - 9-bit quad index per slice.
   * - ``tbuf_cpl_mask``
     - in
     - 32
     - 4-bit coverage mask of the delivered quad, not the written mask.
   * - ``tbuf_cpl_parity``
     - in
     - 8
     - Bin parity of the delivered quad.

Lane port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``lane_valid``
     - out
     - 1
     - Beat valid. Once high it stays high, with every other lane output unchanged, until ``lane_ready`` is high.
   * - ``lane_ready``
     - in
     - 1
     - The shader accepts the beat.
   * - ``lane_data``
     - out
     - 512
     - Colors of two quads. Bits 255 to 0 belong to lane quad 0 and bits 511 to 256 to lane quad 1.
   * - ``lane_quad0``
     - out
     - 33
     - Quad word of lane quad 0, with parity.
   * - ``lane_quad1``
     - out
     - 33
     - Quad word of lane quad 1.
   * - ``lane_quad_valid``
     - out
     - 2
     - Quads valid in the beat, 01 or 11. Never 00 or 10 on a valid beat. 00 whenever ``lane_valid`` is low.
   * - ``lane_last``
     - out
     - 1
     - Last beat of a warp. A warp has one to four beats and never mixes bins. Low whenever ``lane_valid`` is low.

Every quad accepted from the rasterizer is delivered on the lane port exactly once, with its word unchanged but for
the parity, and with the colors that the bank returned for its request. Quads of one bin are delivered before any quad
of the next. Within a bin, two quads of one slice that cover a common pixel are delivered in rasterizer order, and
every other order is free. The testbench must therefore compare per slice and per pixel, not by position in the
warp.

A core reset ends the block's work in the shader too. ``rst_n`` resets the shader's lane-port input, and the shader
must cancel every warp that it has accepted from the block, with its queued tile-buffer writes, so that no completion
of that work reaches the block after the reset. The integration notes give the time allowed.

A warp ends early, with ``lane_last`` on a beat before the fourth or on a beat with one quad, only when all eight
slices have reported the end of its bin, when a slice reports a blocked head, or when the idle timeout has expired.
The packer judges them in the cycle in which it plans the warp's last beat, at least 6 cycles before that beat's
``lane_valid``. A beat other than the last of its warp holds two quads.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave with 8-bit byte addresses and 32-bit data, on ``clk_axil``. Address bits 1 and 0 are
ignored. The slave serves one transfer at a time. When it is idle and ``axil_arvalid`` is high, it raises
``axil_arready`` in the next cycle and ``axil_rvalid`` in the cycle after, holding the read data until
``axil_rready``. When it is idle, ``axil_arvalid`` is low and both ``axil_awvalid`` and ``axil_wvalid`` are high, it
raises ``axil_awready`` and ``axil_wready`` together in the next cycle and ``axil_bvalid`` in the cycle after,
holding the response until ``axil_bready``. It is idle again in the cycle after the R or B handshake. Address and
data may arrive in either order, and the slave waits for both. A read that is waiting when the slave becomes idle
goes ahead of a waiting write. The read data is sampled in the cycle of ``axil_arready``, so you must hold
``axil_araddr`` until then, as AXI4-Lite requires.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``axil_awaddr``
     - in
     - 8
     - Write byte address.
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``axil_wdata``
     - in
     - 32
     - Write data.
   * - ``axil_wstrb``
     - in
     - 4
     - Byte strobes. A byte with strobe 0 keeps its value.
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``axil_bresp``
     - out
     - 2
     - OKAY (00) for a mapped address, read-only ones included. SLVERR (10) for an unmapped address.
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``axil_araddr``
     - in
     - 8
     - Read byte address.
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - Read data handshake.
   * - ``axil_rdata``
     - out
     - 32
     - Read data. Zero with SLVERR.
   * - ``axil_rresp``
     - out
     - 2
     - OKAY for a mapped address, SLVERR for an unmapped one.

``axil_bresp``, ``axil_rresp`` and ``axil_rdata`` keep the values of their last response while their valid is low.
After an AXI reset both responses read OKAY, each until its first response, from the cycle that the section Reset at
the ports gives. ``axil_rdata`` is free from an AXI reset until the first read response.


Registers
=========

Addresses 0x00 to 0x18 are mapped, and every other address returns SLVERR. A write to a read-only register, or to
a read-only bit, is ignored and returns OKAY. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 15 50

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - 0x00
     - ID
     - RO
     - 0x5057_0100
     - constant
   * - 0x04
     - IDLE_TIMEOUT
     - RW
     - 0x0000_0100
     - AXI, reset by ``rst_axil_n``
   * - 0x08
     - TBUF_CREDITS
     - RW
     - 0x0000_0008
     - AXI, reset by ``rst_axil_n``
   * - 0x0C
     - ERROR
     - RW1C
     - 0x0000_0000
     - core, reset by ``rst_n``
   * - 0x10
     - STATUS
     - RO
     - 0x0000_0100
     - core, reset by ``rst_n``
   * - 0x14
     - QUAD_COUNT
     - RO
     - 0x0000_0000
     - core, reset by ``rst_n``
   * - 0x18
     - WARP_COUNT
     - RO
     - 0x0000_0000
     - core, reset by ``rst_n``

.. list-table:: Register fields
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Function
   * - ID
     - 31:0
     - Identification and version.
   * - IDLE_TIMEOUT
     - 15:0
     - Number of consecutive cycles in which no quad is accepted from the rasterizer and no slot becomes ready,
       after which the packer may end a warp with the quads it has. 0 disables the timeout. A new value acts one
       ``clk`` cycle after it is written.
   * - TBUF_CREDITS
     - 3:0
     - Request credits per bank, 1 to 15. 0 reads back as 0 and acts as 1. Each slice samples the value when its
       scoreboard clear ends, so a write takes effect at the next core reset.
   * - ERROR
     - 7:0
     - Count underflow in slice s (bit s), a decrement of a zero count. Sticky. The bin accounting is undefined
       after an underflow, so software must reset the core through ``rst_n`` when a bit is set.
   * - STATUS
     - 7:0
     - Head of slice s blocked by a hazard (bit s).
   * - STATUS
     - 8
     - Core in reset or in its scoreboard clear.
   * - STATUS
     - 9
     - Parity of the oldest bin not yet retired.
   * - STATUS
     - 11:10
     - Open bins, 0 to 2. The bins whose end-of-bin marker has been accepted and that are not yet retired, plus
       one once a quad of the next bin has been accepted.
   * - QUAD_COUNT
     - 31:0
     - Quads accepted from the rasterizer, wrapping. A quad is counted from the second cycle after its rasterizer
       handshake.
   * - WARP_COUNT
     - 31:0
     - Warps issued on the lane port, wrapping. A warp is counted from the second cycle after the handshake of its
       beat with ``lane_last``.

Core-domain registers read as their reset values while the core is in reset, from the cycle that the section Reset at
the ports gives. Writing 1 to an ERROR bit clears it, and writing 0, or a byte with strobe 0, leaves it. The clear
reaches the core two ``clk`` cycles after the write handshake at most, and an error reported in the same cycle as the
clear stays set. A core value is sampled in the cycle of ``axil_arready``, at the ``clk_axil`` edge that ends it, so
the value is that of its second ``clk`` cycle.


Slice ports
===========

Every slice port is registered inside the slice, with nothing between pin and flop but a buffer. The one exception
is the gating of output valids by the slice's registered reset, so that every valid drops in the cycle in which that
reset asserts.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's synchronizer, synchronous and active low. Registered once inside the slice.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_mode``
     - in
     - 1
     - The top's ``test_mode``. High makes the slice use ``rst_n`` directly instead of its registered copy.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Chain ends. ``scan_out`` is tied to 0 in the RTL.
   * - ``quad_valid``
     - in
     - 2
     - Up to two quads in the cycle, lane 0 older.
   * - ``quad_word0``, ``quad_word1``
     - in
     - 33, 33
     - Quad words with parity.
   * - ``quad_eob``
     - in
     - 1
     - End-of-bin token. Never in the same cycle as a ``quad_valid`` bit.
   * - ``quad_eob_parity``
     - in
     - 1
     - Parity of the bin that the token ends.
   * - ``quad_credit``
     - out
     - 1
     - Pulse. One queue entry was freed, as the head moved to the check register. The top's counter starts at
       ``QUAD_QUEUE_DEPTH``.
   * - ``pack_ready``, ``pack_ready_parity``
     - out
     - 1, 1
     - Pulse. One staging slot of that parity became ready.
   * - ``pack_eob``, ``pack_eob_parity``
     - out
     - 1, 1
     - Pulse. The token of that parity left the queue head, and every slot of that parity allocated before it is
       ready. Its ``pack_ready`` pulses came at least one cycle earlier.
   * - ``pack_blocked``
     - out
     - 1
     - Level. The last check of the quad in the check register found a hazard. It is low while that quad waits
       only for a slot or a credit.
   * - ``pack_req``, ``pack_req_parity``
     - in
     - 1, 1
     - The packer requests one ready quad of that parity. The top never requests more quads of a parity than the
       ready pulses it has counted. A request returns nothing when no slot of that parity is ready.
   * - ``pack_rsp_valid``
     - out
     - 1
     - Pulse, 3 cycles after the ``pack_req`` pulse at the pins. The quad is the slice's oldest ready slot of the
       requested parity, in the order of response arrival.
   * - ``pack_rsp_quad``, ``pack_rsp_data``
     - out
     - 33, 256
     - Quad word and colors of the returned quad.
   * - ``pack_cpl``, ``pack_cpl_parity``
     - out
     - 1, 1
     - Pulse. A write completion of that parity was accepted.
   * - ``pack_err_underflow``
     - out
     - 1
     - Pulse. A decrement found a zero count.
   * - ``pack_clearing``
     - out
     - 1
     - Level. The slice is in reset or clearing its scoreboard. It is a gated output like the valids.
   * - ``cfg_tbuf_credits``
     - in
     - 4
     - Static. Sampled when the scoreboard clear ends.
   * - ``tbuf_req_valid``, ``tbuf_req_quad``, ``tbuf_req_tag``, ``tbuf_req_parity``
     - out
     - 1, 9, 6, 1
     - Read request, as at the top.
   * - ``tbuf_req_credit``
     - in
     - 1
     - Credit return, as at the top.
   * - ``tbuf_rsp_valid``, ``tbuf_rsp_tag``, ``tbuf_rsp_data``
     - in
     - 1, 6, 256
     - Read response, as at the top.
   * - ``tbuf_cpl_valid``, ``tbuf_cpl_quad``, ``tbuf_cpl_mask``, ``tbuf_cpl_parity``
     - in
     - 1, 9, 4, 1
     - Write completion, as at the top.

Between a slice and its bank the top adds only buffers in the strip, so the slice's ``tbuf_`` timing is the top's.


Latencies
=========

The figures count rising edges of ``clk`` from the cycle in which the first signal is at its pins to the cycle in
which the second is, with no contention.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - From, to
     - Cycles
   * - Rasterizer handshake, ``tbuf_req_valid`` at the top pin, hazard-free quad (limit 10)
     - 6
   * - ``quad_valid`` at the slice pin, ``tbuf_req_valid`` at the slice pin
     - 4
   * - ``tbuf_rsp_valid``, ``pack_ready`` at the slice pin
     - 2
   * - ``pack_req``, ``pack_rsp_valid`` at the slice pins
     - 3
   * - ``tbuf_cpl_valid``, ``pack_cpl`` at the slice pin
     - 2
   * - ``tbuf_cpl_valid``, ``pack_err_underflow`` at the slice pin, earliest (later while the bank is busy)
     - 4
   * - ``pack_req`` at the slice pin, ``lane_valid`` of the beat that carries the quad
     - 5
   * - ``pack_rsp_valid`` at the slice pin, ``lane_valid`` of the beat that carries the quad
     - 2
   * - ``tbuf_rsp_valid``, ``lane_valid`` of the beat that carries the quad, earliest
     - 11

The figures to ``lane_valid`` hold for a beat whose quads are requested in one cycle, while the lane-port stage holds
no other beat. The last figure also needs the beat to be planned at once, either because other ready quads complete
it or because its warp may end early.


Reset at the ports
==================

Cycle k is the clock period that begins at rising edge k. ``rst_n`` is first sampled low at edge e and first sampled
high again at edge r. ``rst_axil_n`` is first sampled low at ``clk_axil`` edge a and high again at edge b.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - ``rast_ready`` and ``lane_valid`` low, a waiting beat discarded
     - e+1
   * - ERROR, STATUS, QUAD_COUNT and WARP_COUNT read their reset values (STATUS 0x100)
     - e+1
   * - ``tbuf_req_valid`` low, slices in reset
     - e+2
   * - Tile-buffer inputs at the pins dropped
     - e+1 to r+64
   * - Slices leave reset and start the scoreboard clear
     - r+2
   * - Request credits loaded from TBUF_CREDITS
     - r+65
   * - STATUS bit 8 reads 0
     - r+67
   * - ``rast_ready`` high, if nothing else holds it low
     - r+68
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid`` low
     - ``clk_axil`` a+1
   * - ``axil_bresp`` and ``axil_rresp`` read OKAY, each until its first response
     - ``clk_axil`` a+2
   * - Slave idle and sampling requests
     - ``clk_axil`` b+1

A request that is valid in ``clk_axil`` cycle b+1 gets its ready in cycle b+2.


Requests that meet
==================

The table gives the outcome wherever two requests can reach one address or resource in the same cycle. Where it says
that the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Increment of the checked quad and the bank's oldest buffered decrement, same bank, same word
     - One merged read, modify and write, per 4-bit count with the union of the two masks, so two quads on one quad
       position with disjoint pixels both keep their change. The check sees the counts before the decrement. A quad
       that shares a pixel with the completing quad is therefore found blocked in this cycle and passes on a later
       check.
   * - Increment and the oldest buffered decrement, same bank, different words
     - The increment goes first and the decrement waits in the completion buffer, unless the bank's part of the
       buffer is full or holds a decrement on a pixel of the held quad. Then the decrement goes first and the
       quad's read is repeated in the next cycle.
   * - Increment and decrement, different banks
     - Both proceed in the same cycle.
   * - Completion while its bank's part of the completion buffer is full
     - The bank takes its oldest decrement in that cycle and the completion takes the freed place. No completion is
       lost.
   * - Update of a word in the cycle after an update of the same word
     - The second update takes every count of the first update's write mask from that write (same-word bypass),
       so no update is lost and no stale count is seen.
   * - Decrement of a zero count
     - The count stays 0, ``pack_err_underflow`` and the ERROR bit follow, and the other pixels of the update
       proceed. A merged increment of that pixel writes 1. The completion still comes off the owed-completion
       count of its parity, so which bins retire when is undefined until the next core reset.
   * - Two lanes of one transfer into one slice
     - Both are enqueued in the same cycle, lane 0 ahead of lane 1, at two queue credits.
   * - End-of-bin marker with lanes in one transfer
     - The lanes belong to the bin that ends. The tokens enter the queues after them.
   * - Tile-buffer response and packer read on one staging slot
     - Cannot meet. A slot is read only when ready and written only while waiting, and a freed slot cannot be
       requested again until its read has left the register files.
   * - Tile-buffer response and packer read on different slots
     - Both proceed in the same cycle on the two ports of the staging files.
   * - Response whose tag names a slot that is not waiting
     - Not allowed. The slice would write the data and mark the slot ready.
   * - More than two slices ready for the packer in one cycle
     - Two are served in round-robin order. Which quad goes to lane quad 0 is free.
   * - Two ready quads in one slice and none elsewhere
     - One quad per cycle is taken, and the beat is completed in the next cycle.
   * - AXI write and read of one register in one cycle
     - The read is served first and returns the old value. The write is accepted after the read data has been
       accepted, and takes effect then.
   * - AXI write of 1 to an ERROR bit in the cycle in which the same error is reported
     - The bit stays set.
   * - Completion, response or credit return during the core reset or scoreboard clear
     - Dropped. No count changes, no ``pack_cpl`` and no ready slot result, and the credit counter is loaded
       from TBUF_CREDITS in the last cycle of the clear. A credit return in that cycle is dropped too. A core
       reset also empties the completion buffer, so no completion registered before the reset changes a count
       after it.
   * - Completion of bin N+2 while bin N is open
     - Cannot happen, because no quad of bin N+2 is accepted until bin N has been retired.
   * - Rasterizer transfer during the core reset or scoreboard clear
     - Cannot happen, because ``rast_ready`` is low.
   * - AXI access during the core reset alone
     - Served. Core-domain registers read their reset values, and a write to ERROR has no effect.


Port timing
===========

Input and output delays are given against the port clock, and leave the budget in the table for the path inside the
block. The minimum delay of every port is 0 ps, so every input needs hold margin against the block's clock insertion
delay. The AXI4-Lite ports are timed against ``clk_axil_out`` at its port, the clock that the master uses.

.. list-table::
   :header-rows: 1
   :widths: 16 14 11 13 13 33

   * - Interface
     - Clock
     - Delay (ps)
     - Inside (ps)
     - Driver
     - Load
   * - ``rast_``
     - ``clk``
     - 530
     - 611
     - BUFx2_ASAP7_75t_R
     - 4 fF on ``rast_ready``
   * - ``tbuf_``
     - ``clk``
     - 410
     - 731
     - BUFx2_ASAP7_75t_R
     - 4 fF on every output
   * - ``lane_``
     - ``clk``
     - 590
     - 551
     - BUFx2_ASAP7_75t_R
     - 4 fF on every output
   * - ``axil_``
     - ``clk_axil_out``
     - 1180
     - 1137
     - BUFx2_ASAP7_75t_R
     - 4 fF on every output
   * - slice ``quad_``, ``pack_``, ``cfg_``, ``rst_n``
     - ``clk``
     - 700
     - 441
     - BUFx2_ASAP7_75t_R
     - 4 fF on every output
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk``
     - 100
     - 1041
     - BUFx2_ASAP7_75t_R
     - 4 fF on every output
   * - ``scan_in``, ``scan_out``, ``rst_n``, ``rst_axil_n``, shift mode
     - shift ``clk``
     - 700
     - 9265
     - BUFx2_ASAP7_75t_R
     - 4 fF on every output

The inside budget is the period less the delay and the 35 ps setup uncertainty. The tile-buffer budget covers the
slice's own path and the strip's buffers together. The slice's ports toward the top leave 700 ps outside the slice
for the wire along the arm and the top's logic before its flop, the 8-to-2 color select among it, so every slice
path to or from those ports must fit in 441 ps. ``lane_ready`` enables only the head register of the lane-port
stage, 580 flops, and steps its read pointer. The stored entries never shift, so its buffer tree stays small within
its 551 ps.

Nothing samples the chain ends while ``scan_en`` is low, so in functional mode they get the period less 100 ps. In
shift mode they and the raw reset inputs have the tester's 700 ps. In functional mode the path from each
reset port to its synchronizer is bounded to one ``clk`` period and has no hold check, because the reset is
asynchronous.
