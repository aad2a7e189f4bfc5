=======================================
Riohacha-PWP pixel wave packer
=======================================

Riohacha-PWP is the pixel wave packer of a shader core in a tile-based mobile GPU. It takes up to two 2x2 quads per
cycle from the rasterizer, holds each quad until no earlier quad still has a tile-buffer write pending on its pixels,
fetches the quad's destination colors from the tile buffer, and packs ready quads into 32-lane warps for the shader.
The block runs at 850 MHz (period 1176 ps) in the ASAP7 kit. It is built as eight identical hardened slices
(``pwp_slice``, instances ``u_slice0`` to ``u_slice7``) under one top level (``pwp_top``).

The ports and registers, with every case in which two requests meet on one resource, are specified in the interface
specification, and the rules for the chip around the block are in the integration notes.

Without hazards and without back-pressure the block accepts two quads per cycle and issues one warp every four cycles,
narrow primitives included, as described under Throughput.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Level
     - Function
   * - Input stage
     - top
     - Registers both rasterizer lanes and the end-of-bin marker, and appends the bin parity.
   * - Distributor
     - top
     - Decodes the slice of each quad, registers it toward that slice, and writes an end-of-bin token into all eight
       slice queues behind the bin's last quads.
   * - Credit counters
     - top
     - Count the free entries of each slice queue, so that ``rast_ready`` needs no round trip over the arms.
   * - Bin tracker
     - top
     - Counts the open bins and the quads of each parity still awaiting their write completion, and holds
       ``rast_ready`` low at the limit of two open bins.
   * - Packer
     - top
     - Chooses up to two slices with ready quads of the oldest open bin per cycle, reads one quad from each through
       the 8-to-2 color select into a register of its own, and forms warps.
   * - Lane-port stage
     - top
     - A queue of seven 512-bit beats with their quad words, whose head register drives the lane port.
   * - Configuration
     - top
     - AXI4-Lite slave with the configuration, status and counter registers, on ``clk_axil``.
   * - Clock and reset
     - top
     - The divide-by-two clock gate for ``clk_axil``, and one synchronizer for each reset.
   * - Quad queue
     - slice
     - In-order queue of ``QUAD_QUEUE_DEPTH`` entries in flops. Each entry holds a quad word or an end-of-bin token.
   * - Scoreboard
     - slice
     - A 4-bit pending-write count for each of the slice's 2048 pixels, in two register-file banks, with the
       check, increment and decrement pipeline and its same-word bypass.
   * - Request port
     - slice
     - Sends one tile-buffer read request per cycle at most, under credits returned by the bank.
   * - Staging
     - slice
     - 64 slots of fetched color in four register files, one per quad pixel, with the quad words in flops.

``QUAD_QUEUE_DEPTH`` is set in the package ``pwp_pkg``. It is 48, may be chosen from 16 to 48, and is never overridden
at instantiation. The slice holds one more entry than that in its check register.


Quad format and slice mapping
=============================

A quad is a 33-bit word. The rasterizer sends bits 31 to 0 and the top appends the parity.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - x
     - Quad column in the 128x128-pixel bin, which is 64 quads wide.
   * - 11:6
     - y
     - Quad row.
   * - 15:12
     - mask
     - Coverage. Bit p covers pixel p, with p = {dy, dx}, so pixel 0 is top left and pixel 3 bottom right.
   * - 31:16
     - prim
     - Primitive tag, carried to the shader unchanged.
   * - 32
     - parity
     - Bin parity. Bin 0 after a core reset has parity 0, and the parity flips after every end-of-bin marker.

The distributor sends quad (x, y) to slice s = {y[0], x[1:0]}. Each slice therefore owns an interleaved eighth of the
bin, and the eight quads of any aligned block of four by two quads go to eight different slices. Inside the slice the
quad index is idx = {y[5:1], x[5:2]}, so each slice holds 512 quads or 2048 pixels.

.. list-table:: Derived addresses inside a slice
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Scoreboard word w
     - idx[8:2], 7 bits, four quads of 16 bits per word
   * - Scoreboard bank
     - w[0] XOR w[2]
   * - Register-file address in the bank
     - w[6:1]
   * - Field of the quad in the word
     - idx[1:0]
   * - Count of pixel p of field q
     - bits [16q + 4p +: 4] of the word
   * - Color of pixel p in a 256-bit quad bus
     - bits [64p +: 64], RGBA16F
   * - Lane-port beat
     - ``lane_data[255:0]`` belongs to ``lane_quad0``, ``lane_data[511:256]`` to ``lane_quad1``


Normal operation
================

Pipeline
--------

The input stage registers both lanes of every transfer. Lane 0 is older than lane 1, and the order of quads bound for
one slice is kept from the rasterizer to that slice's queue. The distributor registers each quad toward its slice, and
the slice registers it again at its port, so the wire along each arm has a full cycle. Both lanes can target the same
slice, which then enqueues two entries in one cycle.

The slice checks the head of its queue against the scoreboard. A quad whose covered pixels all have a count of zero
is hazard-free. It takes a free staging slot, its counts are incremented, and a read request goes to the tile-buffer
bank with the slot as its tag. A quad with a hazard stays at the head, every later entry of that slice waits behind
it, and the slice reports the blocked head to the packer. The head of the next bin waits in the same way on a pixel
that still has a write pending from the last bin.

The table follows one hazard-free quad without contention. Cycle 0 is the cycle in which ``rast_valid`` and
``rast_ready`` are both high. The tile-buffer request must reach the ``tbuf_`` port no later than cycle 10. The path
cannot be deepened past that limit to ease timing. The limit holds for every quad that finds no earlier entry of its
slice in the queue or the check register, no hazard, a free staging slot, a request credit and its bank's part of the
completion buffer not full. The testbench asserts it on every quad that it can tell from the ports meets these
conditions.

.. list-table:: Hazard-free quad, rasterizer handshake to tile-buffer request
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Place
     - Work in the cycle, registered at its end
   * - 0
     - top, west edge
     - Handshake. The input stage captures both lanes, the end-of-bin marker and the slice that each lane targets.
   * - 1
     - top, distributor
     - Queue credits charged, parity appended, quad registered toward its slice.
   * - 2
     - arm wire
     - The quad crosses up to 330 um of M7 or M6 and is captured by the slice's port register.
   * - 3
     - slice, queue
     - The quad is written into the queue.
   * - 4
     - slice, dispatch
     - The queue head moves to the check register, and its word address is presented to its scoreboard bank.
       The freed entry's credit is registered.
   * - 5
     - slice, scoreboard modify
     - Read data, same-word bypass, check, slot and credit test, commit. The increment is written and the
       request is registered at the port.
   * - 6
     - slice and top, ``tbuf_`` port
     - ``tbuf_req_valid`` is high at the slice pin and, through the strip's buffers, at the top pin.

The latency is therefore 6 cycles, which leaves 4 cycles of the limit unused. A quad also needs a free staging
slot and a request credit in cycle 5. Without them it stays in the check register and reads its counts again in every
cycle until it commits.

Scoreboard
----------

Each slice keeps a 4-bit pending-write count for each of its 2048 pixels. One 64-bit word holds four quads of 16 bits,
and the 128 words are split over two 64x64 register-file banks. A count rises when a quad issues its tile-buffer read
and falls when the tile buffer returns the write completion of that quad.

.. list-table:: Scoreboard place of quad (x, y) inside its slice
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Bits
   * - Bank
     - x[4] XOR y[1]
   * - Register-file address
     - {y[5:1], x[5]}
   * - Field in the word
     - x[3:2], pixel p at bits [16 x[3:2] + 4p +: 4]

A vertical strip of quads in one slice steps y by 2, so y[1] alternates, and a horizontal strip steps x by 4, so x[4]
alternates every fourth quad. Both therefore alternate banks, where a bank chosen by x[4] alone would keep a vertical
strip on one bank.

Every count update is a read, modify and write of one word. The update reads in cycle n and writes in cycle n+1, with
the write mask set for the counts that it changes. The next update of the same word reads in cycle n+1 and would get
the stale word, so each bank keeps the address, data and per-count mask of its last write. When the addresses match,
the modify stage takes every count set in that mask from the last write instead of from the read data. This same-word
bypass is one cycle deep by design. The loop through it holds the register-file access, the count select, the zero
check and the new counts. The commit decision of the same cycle also selects the next quad's word address and each
bank's read, so the next read can follow in the cycle after. The loop must close at 1176 ps less the 35 ps
uncertainty.

.. list-table:: Scoreboard loop budget at SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ps
     - Left
   * - Period less setup uncertainty
     - 1141
     - 1141
   * - Register-file clock to data, 218 ps with the 10% derate
     - 240
     - 901
   * - Register-file write setup, 50 ps with the 10% derate
     - 55
     - 846
   * - Bypass select, zero check, commit, new counts, bank choice and next read address
     - 846
     - 0

The address compare is made in the read cycle and registered, so the modify stage only selects on its result.

Completion buffer
-----------------

A completion decrements the counts of its coverage mask, which are exactly the counts that its quad incremented.
Completions have no back-pressure, and in every cycle the held quad may need a read of either bank, so a completion
first enters a completion buffer. The buffer holds 6 entries for each bank, and each entry keeps the register-file
address, the field and the mask of one completion. A completion that is valid at the slice pin in cycle k is registered
at the end of that cycle, enters its bank's part at the end of cycle k+1, and can be read from cycle k+2. The
``pack_cpl`` pulse follows the registered completion as before, whether its decrement has been applied or not.

The quad that the slice checks is held in a check register. In each cycle the slice reads the counts of one candidate
for the next check: the held quad again when it did not issue, otherwise the queue head. Each bank then takes one
update per cycle by these rules, in order:

1. A bank takes its oldest buffered decrement first when its part of the buffer holds 6 entries, or when one of its
   buffered decrements has the held quad's position and covers one of the held quad's pixels. A candidate on that
   bank then waits, and reads again in the next cycle.
2. Otherwise a bank takes the candidate's increment if the candidate addresses that bank. If the bank's oldest
   buffered decrement addresses the same word, it is read with the increment and merged.
3. Otherwise a bank takes its oldest buffered decrement.

Decrements of one bank leave in the order in which their completions arrived. Decrements of different banks may be
applied out of arrival order, and a decrement may be applied after later quads have issued. That is safe because a
late decrement can only keep a quad waiting. A held quad that rule 1 names would fail its check anyway, since the
buffered decrement's count is still at least one. The rule lets its bank drain toward that decrement, where a quad
reading again in every cycle would keep the decrement out of the bank until the buffer filled.

The buffer never overflows. At most one completion arrives per cycle, and a bank whose part is full takes one entry in
that same cycle, so the arriving completion takes the place that was freed.

The depth follows from the spread of the completion latency. The completions of the quads issued within one spread
can return in any order, and half of a narrow vertical primitive's quads fall on each bank, which can take a
decrement only in every other cycle. When the completions of one spread return bank by bank, a bank falls behind by
about a quarter of the spread, 4 entries for the 16 cycles of the bench, and further when such runs follow each other.
A part of 6 entries therefore fills only now and then. Each fill costs the candidate one cycle through rule 1 and loses
no completion. Two more entries in each bank's part would cost about 190 cells, and the slice's routed utilization is
close to its 53% limit.

A merged update works per 4-bit count. Counts in the decrement's mask fall by one, counts in the increment's mask rise
by one if the held quad issues, and the write mask is the union of the two masks. Both masks can fall in one field,
because two quads on one quad position can hold disjoint pixels. The check of a merged update sees the counts before
the decrement, so a held quad that overlaps the completing quad's pixels is still found blocked and passes on its next
check. The same-word bypass combines a merged write in the same way, with the union mask and the data of both changes.

.. list-table:: Updates that meet on one bank
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Candidate's increment and the oldest buffered decrement, same bank, same word
     - One merged read, modify and write, unless rule 1 applies. A count in both masks is only possible for a
       decrement of a zero count, and then ends at 1 if the held quad issues.
   * - Candidate's increment and the oldest buffered decrement, same bank, different words
     - The increment goes first and the decrement waits, unless rule 1 applies, in which case the decrement goes
       first and the candidate reads again in the next cycle.
   * - Increment and decrements of different banks
     - Both banks proceed in the same cycle.
   * - Update of a word in the cycle after an update of the same word
     - The second update takes every count in the first update's write mask from that write, so no update is lost
       and no stale count is seen.
   * - Completion arriving while its bank's part is full
     - The bank takes its oldest decrement in that cycle, and the completion enters the freed place.
   * - End-of-bin token at the head
     - A token reads no count. Both banks take their oldest decrements in every cycle in which the token is the
       candidate or is held.

A decrement of a zero count is an error. The slice leaves the count at zero, pulses ``pack_err_underflow`` in the
cycle after the decrement's modify stage, and the top sets the slice's sticky bit in the ERROR register. Because the
decrement can wait in the buffer, the pulse comes at least 4 cycles after ``tbuf_cpl_valid`` at the slice pin, and
later while its bank is busy. An increment commits only on counts of zero, so every count is 0 or 1 in operation and
no count can overflow.

Only a completion for a quad that was never delivered can cause an underflow. The slice still reports that completion
with ``pack_cpl``, so the top also takes it off the owed-completion count of its parity. That count is then one short,
a bin can retire while a write of it is still pending, and the bin accounting stays undefined until the next core
reset. The ERROR register in the interface specification gives the rule that software follows.

At a bin boundary the buffer needs no rule of its own, because the counts carry no bin. A bin is retired once all its
completions have been registered, and some of their decrements may still be in the buffer. A quad of the next bin on
such a pixel then waits for that decrement like any other hazard, and rule 1 lets it reach the bank first.

After a core reset the slice empties the completion buffer, and then writes zero to all 64 words of both banks, which
takes 64 cycles, before it takes a quad. During the clear ``pack_clearing`` is high, and responses and completions are
dropped, so the buffer is still empty when the first quad is checked.

Tile-buffer requests
--------------------

A request carries the 9-bit quad index, the 6-bit staging slot as its tag and the bin parity. Requests are flow
controlled by credits. The slice's credit counter is loaded from ``cfg_tbuf_credits`` when the scoreboard clear ends
(a value of 0 acts as 1), a request takes one credit, and each ``tbuf_req_credit`` pulse returns one when the bank
dequeues a request. The bank must be able to hold as many requests as the credits that it was given. With credits a
slice sends one request per cycle behind its registered ports, which a valid and ready handshake would halve.

Staging
-------

The tile-buffer response (256 bits, four RGBA16F pixels) is written into the four staging register files at the slot
address, one file per pixel, and the slot becomes ready. The 33-bit quad word of each slot is kept in flops beside the
files. A slot is free, waiting for its response, or ready. The lowest free slot is allocated when a request commits,
and a slot is freed in the cycle in which the packer's read of it is issued to the files. The earliest new response to
that slot arrives several cycles after the read has left, so a response and a read never meet on one slot.

Each slice reports every slot that becomes ready with one ``pack_ready`` pulse and its parity, and keeps the ready
slots of each parity in the order in which their responses arrived. When the packer requests a quad of a parity, the
slice returns its oldest ready slot of that parity, 3 cycles after the request at its pins. The slots of the two open
bins can therefore become ready in any order. Two quads of one slice that share a pixel are never in staging
together, because the second waits for the first one's completion.

Packer
------

The packer serves only the oldest bin that it has not yet closed. It counts the ready quads that each slice has
reported for each parity, chooses up to two slices with ready quads of that bin in each cycle in round-robin order,
and requests one quad from each. Three cycles later the two quads reach the 8-to-2 color select, which writes them
into a register of its own as one 512-bit beat. Four beats form one 32-lane warp. When only one slice has ready
quads, the packer takes one quad per cycle from it and completes the beat in the next cycle. A warp never mixes bins.

The planning cycle starts from registers only. The packer keeps a ready flag for each slice and three flags that tell
whether the serving bin has one, two or more ready quads left, and it updates them from the counts of the previous
cycle. Its two picks come from a masked round robin, in which the slices above the last one served come first. The
ready totals and the owed-completion counts take off the quads of a cycle in the next one, and add their low part
first so that its carry selects the high part. No wide adder lies on the planning path.

The color-select register gives the wire from a slice's output flop over the arm a cycle of its own, and the beat
passes to the lane-port stage in the next cycle. The interface specification gives the resulting latencies. The stage
holds seven beats. Its stored entries are written at a write pointer and read at a read pointer, and only the head
register that drives the port waits on ``lane_ready``, so the stored entries never shift. The packer plans a beat
only when an entry is reserved for it. Seven entries cover the six cycles from the reservation to the first cycle in
which the beat can leave, plus one.

A beat that would take the last ready quads of the bin is planned only as the last beat of its warp, and only when one
of these conditions holds:

#. The bin is done. Every slice has reported the bin's end-of-bin token with ``pack_eob``, so no more quads of the
   bin will become ready.
#. A slice reports a head blocked by a hazard. The head may be waiting for the completion of a quad that the packer
   holds, so the packer issues the warp with the quads it has.
#. IDLE_TIMEOUT cycles have passed in which no quad was accepted from the rasterizer and no slot became ready. A
   value of 0 disables the timeout. The packer compares the count one cycle ahead, so a new value acts one core
   cycle after it is written.

Otherwise the packer waits for more quads. A warp therefore has fewer than four beats, or its last beat one quad,
only under one of these conditions. Without the first two a warp could wait for a quad that can only issue once
that same warp has been written.

Bins
----

The end-of-bin marker on the rasterizer port ends the bin after the lanes of the same transfer, and may come with no
valid lane. The distributor then writes a token with the bin's parity into all eight slice queues, behind the bin's
last quads, at one queue credit each. A slice reports the token with ``pack_eob`` once the token has left the queue
head and every slot of that parity allocated before it has become ready. The token spends one cycle in the check
register, and the next bin's quads are checked and issued while its report waits. A second token waits in the check
register until the first has been reported.

A slice port never takes a token and a quad in the same cycle. When the marker comes with lanes, the tokens follow
the lanes one cycle later, and ``rast_ready`` is low for that one cycle.

The packer closes the bin when the bin is done and its last ready quad has been planned into a beat, and then serves
the other parity. A bin is retired when it is closed, every completion of its quads has returned, and the bin before
it has retired. The top counts a completion as owed from the cycle in which the packer requests the quad from its
slice, and keeps one owed count per parity. Counting only at the lane-port handshake would miss a last warp that
waits on a low ``lane_ready``, and would retire its bin too early.

One parity bit can tell bin N from bin N+1 but not from bin N+2, so at most two bins are open. The top counts the bins
whose end-of-bin marker it has accepted and that are not yet retired. When that count reaches two, the next transfer
would belong to bin N+2, so the top holds ``rast_ready`` low until bin N has been retired. The hold covers every
transfer, a lone end-of-bin marker included, because a token of bin N+2 would be taken for one of bin N. The block
therefore sends no read request of bin N+2 to any bank before every completion of bin N has come back, which lets the
tile buffer reuse the half of that parity. A bin with no quads closes when all eight tokens have been reported, and
issues no warp.

Throughput
----------

Without hazards and without back-pressure the block accepts two quads per cycle and issues one warp every four
cycles. A slice checks one quad per cycle, and each of its banks makes one update per cycle.

The narrow primitives are the hardest case. A two-pixel-wide vertical primitive puts its column of quads into two
slices, one quad per cycle each. In each slice its quads alternate banks, so once its completions return every bank
serves one increment and one decrement in every two cycles, which is exactly its rate. A two-pixel-tall horizontal
primitive reaches four slices at one quad in two cycles each, and its quads change bank every fourth quad, so each bank
runs at half its rate. With completions returning at random latency within a spread of 16 cycles, both primitives must
sustain at least 1980 quads per 1000 cycles over any number of bins of at least 1024 quads, with each read answered
within 9 cycles of its request. ``make check-narrow-sustained`` measures the vertical case, and the
project's own checks are described in `Riohacha-PWP sign-off checks`_.

The vertical primitive leaves each bank no spare update, so every cycle in which the candidate reads no increment is
lost for good. An end-of-bin token costs one such cycle in each slice, and a bank that rule 1 holds for decrements
costs one too. The quad queues hide these losses until a queue fills, and the margin of 1% below two quads per cycle
allows about one lost cycle in a hundred.

.. _Riohacha-PWP sign-off checks: signoff.html


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1176 ps
     - Port ``clk``. Every slice flop and every top flop outside the AXI domain.
   * - ``clk_axil``
     - 2352 ps
     - ``clk`` through the clock-gate wrapper ``pwp_clock_gate`` (the kit's ICG) with an enable that toggles every
       cycle. It is synchronous to ``clk`` and the tree builder balances it with the core tree.
   * - ``clk_axil_out``
     - 2352 ps
     - ``clk_axil`` forwarded to the output port ``clk_axil_out``, for the AXI4-Lite master.
   * - shift
     - 10 000 ps
     - ``clk`` in scan shift. Every other clock runs at that period.

Because ``clk_axil`` is ``clk`` gated in alternate cycles, it is high for 588 ps and low for 1764 ps, and only its
rising edges are used. Paths between ``clk`` and ``clk_axil`` are ordinary synchronous paths of one ``clk`` period
and need no synchronizer. The ERROR clear crosses from the AXI domain as a toggle with its mask, so that the core
sees exactly one clear per write.

The divider has one rule for reset. A joint reset is a cycle in which the core's synchronized reset and a copy of the
AXI reset synchronized on ``clk`` are both asserted. In the first cycle of a joint reset the enable flop is cleared,
so the gate stays closed for that cycle, and from the next cycle the enable toggles again. A joint reset entered
after a cycle in which the two synchronized resets were not both asserted thus restarts the divider from a known
phase, and one period of ``clk_axil`` stretches to three ``clk`` cycles at most. After resets asserted from power-up
the phase is free, because the synchronizers can start asserted and the flop that detects the first cycle of a joint
reset can start high, so that no first cycle is seen. No circuit is needed to fix it, since every path between
``clk`` and ``clk_axil`` is timed for either phase. In a four-state simulation of the netlist that flop starts
unknown, so ``clk_axil_out`` is known only after a joint reset that follows a rising edge of ``clk`` at which
``rst_n`` or ``rst_axil_n`` was high. The RTL's ``if`` statement settles the unknown start, so an RTL simulation
does not show this. No period is ever shorter than two ``clk`` cycles in functional mode, so the AXI flops'
synchronous resets see a rising edge at least every three core cycles during the joint reset. Neither reset alone
touches the divider, so a reset of one domain neither stops ``clk_axil`` nor moves its phase. Only ``test_mode``
holds the gate open, and ``clk_axil`` then equals ``clk``.

Register-file port clocks
-------------------------

Inside each slice the read clock and the write clock of every register file (``rclk`` and ``wclk``) are ``clk``
through a gate of their own, a ``pwp_clock_gate`` in the SRAM wrapper, so a slice has 12 port gates. They define no
clock of their own. ``clk`` propagates through them, and each gate's enable is timed against its clock pin like a
register's data input. Each gate takes an enable from registers that is high in every cycle in which its port's
enable is high. A staging gate opens exactly when its port is used, and a scoreboard gate also in some cycles
without an access, so a macro sees no clock edge in most cycles in which its port neither reads nor writes.

.. list-table:: Port gate enables
   :header-rows: 1
   :widths: 20 40 40

   * - Register file
     - Read gate open
     - Write gate open
   * - Staging, pixel p
     - The packer's read of a slot, which is also the macro's read enable.
     - The registered response valid, which is also the macro's write enable.
   * - Scoreboard bank b
     - A queue head or a held quad requests bank b, or bank b's part of the completion buffer is not empty.
     - The scoreboard clear, a registered decrement of bank b, or a registered check of a quad on bank b.

The scoreboard's exact enables are decided after the read data, the same-word bypass select and the commit of the
same cycle, too late for a gate's setup (review finding E1). Its gates therefore take the registered inputs of those
decisions, which open the clock in some cycles in which the macro is not enabled. The macro pins keep the exact
enables. The wrapper asserts at every clock edge that no macro enable is high while its gate holds the edge back
(``read_gate_covers_enable`` and ``write_gate_covers_enable``), unknown values before reset excepted, and every
testbench run checks it. Three fault cases of ``make checks-faults`` (``read_gate_misses_decrement``,
``write_gate_misses_decrement`` and ``staging_write_gate_narrowed``) narrow a gate's enable and must see the assertion
fire. The testbench also counts the clock edges at the macros' port pins. After every run's traffic has drained, the
core is idle and the table opens no gate, so no macro may see an edge. In the middle of the scoreboard clear both
scoreboard write gates of every slice must pass every edge, and every other port gate none.


Resets
======

``rst_n`` resets the core domain and ``rst_axil_n`` the AXI domain. Both are asynchronous active-low inputs. Each has
a synchronizer wrapper, a plain chain of two flops that samples the input, so that assertion as well as release is
synchronous to the clock of the logic that it resets. ``rst_n`` is synchronized on ``clk``, and ``rst_axil_n`` on
``clk_axil`` for the AXI slave and once more on ``clk`` for the divider. No ASAP7 scan flop has an asynchronous reset,
so every other flop has a synchronous reset. Only the synchronized resets drive flops and valid gating, and those
nets are timed as ordinary paths.

The slice registers the top's synchronized ``rst_n`` once more and uses that copy, so a slice enters and leaves reset
one cycle after the top. If ``rst_n`` is first sampled low at rising edge e, the top's outputs drop after edge e+1
and the slices' outputs, the ``tbuf_`` ports among them, after edge e+2. If ``rst_n`` is first sampled high at edge
r, the slices leave reset after edge r+2 and clear their scoreboards until edge r+66, and ``rast_ready`` rises after
edge r+68.

No port accepts a transfer while the logic behind it is in reset. Output valids and readies drop in the cycle in
which the synchronized reset that governs them asserts. During a core reset and the scoreboard clear that follows it,
``rast_ready`` is low and responses, completions and credit returns are dropped.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect in its own domain
     - What the other domain sees
   * - ``rst_n``
     - Every queue, scoreboard, slot, warp, counter and the ERROR register return to reset. ``rast_ready``,
       ``tbuf_req_valid`` and ``lane_valid`` drop, and a beat waiting on the lane port is discarded. After release
       each slice clears its scoreboard for 64 cycles, loads its request credits, and then accepts quads. The next
       bin has parity 0.
     - ``clk_axil`` keeps running with its phase. AXI transfers complete normally. STATUS reads 0x100, and
       ERROR, QUAD_COUNT and WARP_COUNT read 0, until the clear ends. IDLE_TIMEOUT and TBUF_CREDITS keep their
       values.
   * - ``rst_axil_n``
     - The slave and both configuration registers return to reset. ``axil_awready``, ``axil_wready``,
       ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` drop, and a transfer in flight is abandoned.
     - The core keeps running. The packer uses the idle timeout of 256 from the next core cycle. The credit value
       of 8 takes effect at the next scoreboard clear. ERROR is a core-domain register, so errors reported during
       the reset are kept.
   * - both
     - Both of the above. The divider restarts with a known phase as described under Clocks.
     - Not applicable.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 128 ``clk`` cycles
     - 2 synchronizer cycles and 1 cycle of the slice's registered copy, plus the 64 cycles within which the tile
       buffer and the shader finish or cancel every read and write of the block, make 67 cycles. The rest covers
       the partners' own reset synchronizers.
   * - ``rst_axil_n``
     - 8 ``clk_axil`` cycles
     - 2 synchronizer cycles and 1 cycle for the slave's synchronous reset, counted in ``clk_axil`` edges. The
       clock copy for the divider needs 2 ``clk`` cycles, which is one ``clk_axil`` cycle. The rest covers the
       stretched period at the start of a joint reset and the master's own synchronizer.

``rst_n`` must also reset the tile-buffer banks' request and completion paths and the shader's lane input, and cancel
every warp that the shader has accepted, with its queued tile-buffer writes. Without this a completion of a warp
issued before the reset would later decrement the count of a new quad on the same pixels and let a read pass a
pending write. The integration notes state this rule for the chip.


Scan and test
=============

``test_mode`` selects the raw reset inputs as the flops' reset and holds the divider gate open. In scan shift
(``scan_en`` high) every flop, the AXI domain's included, shifts on ``clk`` at 100 MHz. Full scan replaces every
flop but the synchronizer flops. Clock gates are the kit's ICG with ``test_mode`` on the test pin of the divider's
gate and ``scan_en`` on that of every other gate.

The register files' port gates follow the same rule. The SRAM wrapper takes the slice's ``scan_en`` on a scan-enable
input of its own, through the staging unit and the scoreboard, and puts it on the test pin of both its gates (review
finding E2). Both ports of every macro therefore see every clock edge in scan shift.

Each slice has four chains and the top has four, so the top has 36 chain inputs and outputs. Chain c of slice s is
``scan_in[4s + c]`` and ``scan_out[4s + c]``, and the top's chains are bits 35 to 32. The RTL ties the scan outputs
to 0, and the flow inserts and stitches the chains after a first placement.

.. list-table:: Chain lengths, estimated from synthesis at a queue depth of 48
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Flops
     - Chains
     - Flops per chain
   * - Slice
     - about 5 270
     - 4
     - about 1 320
   * - Top
     - about 5 890
     - 4
     - about 1 470

The top's figure is dominated by the lane-port stage and the color-select register, eight beats of 580 bits or about
4 640 flops. A full load at 100 MHz takes about 1 470 x 10 ns = 14.7 us.

The chain ends need no functional timing. Nothing samples ``scan_in`` or ``scan_out`` while ``scan_en`` is low, so
in functional mode they get the period less 100 ps. In shift mode the tester's budget of 700 ps applies to the chain
ends and to the raw reset inputs, as the interface specification gives under Port timing.


Memories
========

The block holds 48 macros, six ``fakeregfile_64x64`` (64 words of 64 bits, one read and one write port, bit write
mask, 8.36 x 28.00 um) in each slice and none in the top. Each slice uses two as scoreboard banks and four as staging
files. Every macro sits behind the wrapper ``pwp_sram_64x64``. The read port gives data in the cycle after the address,
and a read and a write of one word in one cycle return the old word. The wrapper gates each port's clock with its own
clock gate, which takes a clock enable for each port beside the macro's own enable, and a scan enable. The Clocks
section gives the gates and their enables.

The kit ships no simulation model with the macro's pins, so the project keeps its own. The Liberty view is a
typical-only view with a 218 ps clock-to-data delay and 50 ps of setup and hold, and timing adds a 10% derate on the
macro at every corner. Every figure that rests on that view is an estimate. With the derate each macro input needs
about 55 ps of hold margin, so a channel for hold buffers is left in front of every macro's pin edge.


RTL freeze
==========

The RTL is frozen at commit 66de1b9, the last change to ``rtl/``, and the outlines of both levels are fixed with it.
Sign-off and the project's checks of the slice and the top run on that RTL. From here an RTL change needs a reason
from a report, a review finding or a failing test.

.. list-table:: Frozen outlines
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Outline (um)
     - Area
   * - ``pwp_slice``
     - Rectangle of 153.36 x 60.48, 2840 sites by 224 rows of 0.27 um, origin at 0, 0
     - 9 275.21 um\ :sup:`2`, routed at 51.1% with macros, taps and buffers
   * - ``pwp_top``
     - L with corners (0, 0), (469.08, 0), (469.08, 158.76), (158.76, 158.76), (158.76, 469.08) and (0, 469.08),
       the notch of 310.32 x 310.32 at the northeast corner
     - 123 737.54 um\ :sup:`2`, in a bounding box of 220 036.05 um\ :sup:`2`

Three changes were made to the RTL after the freeze. The first answers review finding I1. A two-pixel-wide vertical
primitive sustained 1160 quads per 1000 cycles once its completions returned, against the 1980 that the specification
asks for, and ``make check-narrow-sustained`` failed. With the bank chosen by x[4] alone, all of that primitive's quads
in a slice used one bank, which had to serve an increment and a decrement for every quad. The bank is now x[4] XOR y[1],
and completions wait in the completion buffer until their bank is free, as the Scoreboard and Completion buffer sections
give. The change adds cells to the slice but does not touch its outline, pins or macros, and the slice size section
gives its figures.

.. list-table:: Figures before and after the change
   :header-rows: 1
   :widths: 52 16 16

   * - Figure
     - e38b81d
     - fc898b8
   * - ``make check-narrow-sustained``, quads per 1000 cycles
     - 1160
     - 1996
   * - Top bench, quads per 1000 cycles and cycles per warp x100
     - 1999, 400
     - 1999, 400
   * - Slice cells at synthesis
     - 13 140
     - 13 776
   * - Worst setup slack at placement, ideal clocks, ps
     - +34.5
     - +44.1
   * - Worst slack of a path from a scoreboard register file, ps
     - +80.7
     - +154.9
   * - Worst slack into the same-word bypass register, ps
     - +120.8
     - +81.8
   * - Worst slack from the same-word bypass register, ps
     - +96.9
     - +161.8
   * - Placed netlist against the RTL (``make check-equivalence``)
     - equivalent
     - equivalent

The quad latency stays at 6 cycles, because the candidate's read is chosen in the same cycle as before.

The second change, P1 of release 1.1, gates the register files' port clocks. In the power run of release 1.0
(release-1.0, hazard-free workload at SS) a northern slice drew 41.0 mW, and the six register files' clock pins drew
27.5 mW of it. The register file's view charges every edge of ``rclk`` and ``wclk`` whatever the enables, and both
clocks ran in every cycle, while a port is enabled in only about a fifth of the cycles. The SRAM wrapper now gates each
port's clock, as the Memories and Clocks sections give, and the Power section derives the budget. The slice's ports,
the macro's pins and the enables at those pins do not change, so the testbench and the scan chains stay as they are.
The wrapper, the staging unit, the scoreboard and its banks gain a scan-enable input, driven from the slice's
``scan_en`` (review finding E2). Both slice layouts are built from the same netlist, so the gating is the same in both.

.. list-table:: Figures before and after the port clock gates
   :header-rows: 1
   :widths: 52 16 16

   * - Figure
     - release-1.0
     - release 1.1 layouts
   * - Power on the workload at SS, ``pwp_slice``, mW
     - 40.99
     - 19.94
   * - Power on the workload at SS, ``pwp_slice_east``, mW
     - 41.35
     - 21.68
   * - Register files' clock pins in ``pwp_slice``, mW
     - 27.50
     - 6.42
   * - Worst setup slack of a port gate's enable at SS, ps
     - no gates
     - +172.4
   * - Worst hold slack of a port gate's enable at FF, ps
     - no gates
     - +105.4

The power figures are the release run release-1.1 (``runs/release-1.1.rst``), equal to those of run signoff-1.1 on the same layouts,
and the gate slacks come from the slice flow's final stage of the same layouts (``runs/power-1.1.rst``). Both worst gate slacks are in the eastern slice (setup at
scoreboard bank 1's read gate, hold at bank 0's write gate), and the northern slice's worst setup slack is +173.3 ps,
at the same gate.

Both sign-off configurations hold the die area, which sign-off measures on the bounding box, to these figures as a
goal, so that a grown outline fails. The top's
outline follows from the slice's outline and does not depend on how the eastern arm's slices are laid out (review
finding I5), because the eastern layout's transposed outline takes the same place as the first plan's turned slice.

Release 1.2 adds one assertion to the packer, ``response_follows_request`` (review finding G3): a slice may raise
``pack_rsp_valid`` only three cycles after the packer's own request to it. It is a check for the testbench, beside the
packer's other assertions, and synthesis drops it, so the top's synthesized netlist is byte for byte release 1.1's.

The third change, release 1.3, answers review findings H1 and H2. A slice passed an end-of-bin token only once every
staging slot of its parity had its response, so at every bin end each busy slice stopped checking for the read
latency. A two-pixel-wide vertical primitive over bins of 1024 quads then fell to 1957 quads per 1000 cycles once its
queues had filled. The token now leaves the check register at once and its report waits in a register of its own,
and staging keeps the ready slots of each parity in a list of their own, as the Staging and Bins sections give. The
lists share one next-slot field per slot, so staging has fewer flops than with the single arrival order of release
1.2. Every core register also reads as its reset value from the first cycle of the synchronized core reset. Run
record bins-1.3 (``runs/bins-1.3.rst``) gives the figures before and after.

Floorplan
=========

The slice is hardened as two layouts of one netlist. The ASAP7 DRC deck rejects every rotated cell, because fins and
gates must keep one direction, so a slice turned by 90 degrees cannot face the notch's south edge. The northern arm
uses ``pwp_slice``, a wide and short layout with its tile-buffer pins on its east edge. The eastern arm uses
``pwp_slice_east``, the same netlist inside a wrapper of the same ports, laid out in the transposed outline with
horizontal rows and its tile-buffer pins on its north edge. Both layouts come from one synthesis of ``pwp_slice``,
share every stage script and differ only in their settings files, ``flow/slice/pwp_slice.tcl`` and
``flow/slice/pwp_slice_east.tcl``, which name the outline and the macro and pin placement. Cells and macros are placed
in R0, MX, MY or R180 only, and the floorplan check fails on any other orientation. This departs from eight identical
slice layouts, which the plan first asked for.

Slice size
----------

The slice is wide and short. Its width sets the number of M6 and M7 tracks available to the buses that cross it, and
its height sets the length of the arms and therefore of the longest wire. The first cut of 2840 sites by 252 rows
(153.36 x 68.04 um) was sized for a queue depth of 48 from estimates. The placed slice filled 43.3% of it, so the
outline was derived again from the first synthesis of the full RTL, for 53% of the routed slice.

.. list-table:: Slice area from synthesis at a queue depth of 48
   :header-rows: 1
   :widths: 52 16 16

   * - Item
     - Frozen RTL, um\ :sup:`2`
     - With the completion buffer, um\ :sup:`2`
   * - Standard cells after the scan swap
     - 2 897
     - 3 016
   * - The same, grown by 15% from placement to routing
     - 3 332
     - 3 468
   * - Taps
     - 51
     - 51
   * - Macros, 6 x 8.36 x 28.00
     - 1 405
     - 1 405
   * - Routed area in all
     - 4 788
     - 4 924
   * - Share of the frozen outline, 9 275 um\ :sup:`2`
     - 51.6%
     - 53.1%

The width stays at 153.36 um, because it sets the tracks for the color buses. At 53% the frozen RTL's routed area
needed 4 788 / 0.53 = 9 034 um\ :sup:`2`, which is 58.9 um of height at that width. The outline rounds this up to the
next multiple of 2.16 um, 60.48 um or 224 rows, and 153.36 x 60.48 = 9 275 um\ :sup:`2` held the routed area at
51.6%. The routed slice reached 51.1% on the frozen RTL (run east-01) and 51.9% with the completion buffer (run
east-02). The outline is fixed at RTL freeze.

The eastern slice takes the transposed outline, 60.48 x 153.36 um, which is 1120 sites by 568 rows of 0.27 um. Its
area is the same 9 275.22 um\ :sup:`2`, so it fits where the turned slice stood and the top's outline does not change.
Its rows are shorter and more numerous, so it takes a little more tap area, 54.7 against 50.8 um\ :sup:`2`. On the
frozen RTL the routed eastern slice reached 50.6% of its core with cells, taps, buffers and macros (run east-01), and
51.9% with the completion buffer (run east-02), under the 53% target.

The completion buffer and its arbitration (the change after freeze) add 636 cells and 119 um\ :sup:`2` of cells, so
the estimate reaches 53.1% of the frozen outline, just past the limit. Before the change the routed slice came out 0.4
points under its estimate, because cells grew by less than 15% from placement to routing, and the same would put it
at about 52.7%. The routed layouts of both slices measure the real figure against 53%. The figures of the second
column are from the floorplan stage on commit fc898b8, where the placed slice filled 50% of the core with no negative
setup slack at placement.

The synthesized slice has 13 674 cells (13 140 before the completion buffer, 13 776 before the ready lists of release
1.3) and the top's own logic about 22 900, against 22 000 and 15 000 in the plan. The top holds more, mostly in its
lane-port stage and its color-select register. With eight slices the block has about 133 000 cells at synthesis,
before buffers. The design is not padded to the plan's figure.

Macros
------

Each macro has its pins on one long edge, which faces west in R0 and east in MY. In the northern slice the macros
stand in facing pairs with a channel of 14.04 um between their pin edges for the wiring and the hold buffers. A pair
is therefore 8.37 + 14.04 + 8.37 = 30.78 um wide, each macro taking 155 sites.

.. list-table:: Macro placement of the northern slice
   :header-rows: 1
   :widths: 22 22 56

   * - Macros
     - Lower left (um)
     - Rule
   * - Staging, pixels 0 and 1
     - 90.72, 0
     - Flush with the south edge. 153.36 - 2 x 30.78 - 1.08 = 90.72.
   * - Staging, pixels 2 and 3
     - 122.58, 0
     - Flush with the south and east edges. The two pairs stand 1.08 um apart, because the site grid would
       leave their obstructions 10 nm apart.
   * - Scoreboard banks 0 and 1
     - 51.30, 32.40
     - Flush with the north edge, between the queue in the west and the completion and request pins in the east.
       A corridor of 8.64 um west of the staging block lets rows join the rails of the eastern part to the rest
       of the grid and carries the wires between the two parts, so the pair starts at 90.72 - 8.64 - 30.78 = 51.30
       rather than centred.

The staging pairs sit in the southeast corner, between the tile-buffer pins on the east edge and the packer pins on
the south edge. Every wire between the eastern part of the slice and the rest turns in the corner where the corridor
meets the 4.4 um strip between the staging block and the scoreboard pair. With the completion buffer a corridor of
6.48 um left 34 router violations in that corner (run east-02), and 8.64 um routes clean.

The eastern slice is 60.48 um wide, too narrow for two staging pairs side by side (2 x 30.78 + 1.08 = 62.64 um).
Its pins to the top are on M4 at the west edge, and M4 cannot cross a macro, so no macro may stand between the
staging logic and that edge. The four staging macros therefore stand in one column flush with the east edge, each in
R0 with its pins facing west, pixel 0 at the north edge. The response enters from the north edge and runs down the
strip west of the column, and each pixel's read data leave along the rows straight to the west edge.

.. list-table:: Macro placement of the eastern slice
   :header-rows: 1
   :widths: 22 22 56

   * - Macros
     - Lower left (um)
     - Rule
   * - Staging, pixels 0 to 3
     - 52.11, 125.28 - 28.08 p
     - Flush with the east edge. 60.48 - 8.37 = 52.11. Pixel 0 starts at the highest multiple of 2.16 that
       leaves the macro inside the core, and each next pixel 28.08 um (13 x 2.16) lower, 0.08 um apart.
   * - Scoreboard banks 0 and 1
     - 29.70, 0 (MY) and 52.11, 0 (R0)
     - A facing pair flush with the south and east edges, 60.48 - 30.78 = 29.70, under the staging column and
       beside the quad queue, which fills the south of the slice behind the quad inputs.

The scoreboard's completion and request pins are at the north edge, about 120 um from the pair, and those wires run
between two registers, since every slice port is registered.

Slice pins
----------

Pins on an east or west edge are on M4, and pins on a north or south edge on M5. The pins are spread along the edges
from the data flow by the rules below.

.. list-table:: Pins of the northern slice
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - Rule
   * - East edge, 296 pins
     - At least two M4 tracks apart, above the staging macro's M4 obstruction with 0.3 um of clearance. From the
       south the order is response, completion and request, so each group is nearest the logic that it feeds.
   * - South edge, 388 pins
     - At least three M5 tracks apart, off the power straps and their neighbouring tracks.
   * - ``clk``
     - The free M5 track nearest the middle of the south edge, with four free tracks on each side.
   * - ``pack_rsp_data``
     - Each pixel's 64 bits fill its half of its staging pair's channel at three tracks, from its macro's side.
       The bits that the channel cannot hold stand over the pixel's own macro, whose obstruction ends below M5.
   * - Quad inputs, test and configuration
     - West of the clock, with both lanes of one bit side by side.
   * - Packer handshakes and ``pack_rsp_quad``
     - East of the clock, up to the staging block.

.. list-table:: Pins of the eastern slice
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - Rule
   * - North edge, 296 pins
     - At least two M5 tracks apart, off the power straps and their neighbouring tracks, and west of the staging
       column, since a pin over it would run down its whole height on M5. From the west the order is request,
       completion and response, so the 256 response bits are nearest the column.
   * - West edge, 388 pins
     - At least three M4 tracks apart.
   * - ``clk``
     - The M4 track nearest the middle of the west edge (76.668 um), with four free tracks on each side.
   * - ``pack_rsp_data``
     - Each pixel's 64 bits are spread over the height of its own staging macro, 0.3 um inside its edges, so the
       read data run straight along the rows.
   * - Test, configuration, quad inputs, packer handshakes and ``pack_rsp_quad``
     - South of the staging column, in that order from the south corner, with both lanes of one bit side by side.

Outline
-------

The outline is an L of 469.08 x 469.08 um around the tile buffer, which fills a notch of 310.32 x 310.32 um at the
northeast corner. The top's own logic holds the southwest corner of 158.76 x 158.76 um. Four slices sit along each
notch edge with their tile-buffer pins facing the notch, the northern arm running north from the corner and the
eastern arm running east.

.. list-table:: Slice placement
   :header-rows: 1
   :widths: 18 22 60

   * - Slices
     - Orientation
     - Position
   * - 4 to 7
     - R0
     - Northern arm, stacked along the notch's west edge, slice 4 nearest the corner. The east edge faces the notch
       and the south edge faces the corner.
   * - 0 to 3
     - R0
     - Eastern arm, in a row along the notch's south edge, slice 0 nearest the corner. These are the eastern
       layout ``pwp_slice_east``, whose north edge faces the notch and whose west edge faces the corner.

The first plan turned the eastern slices by 90 degrees. The ASAP7 DRC deck rejects rotated cells, so the eastern
arm holds the second layout of the same logic, placed in R0 (review findings I5 and D4). No instance in the block is
rotated, and the eastern slices are never mirrored about their vertical axis, which would move their via stacks to
another phase of the reserved tracks (review finding D3).

Slice origins along an arm keep the slice's rows and pins on the top's rows and tracks, and keep the reserved M6 and
M7 tracks at the same place in every slice's frame. They lie on the least common multiple of the site width
(0.054 um), the row height (0.27 um), the M4 and M5 pitch (0.048 um) and the period of the reserved tracks
(4 x 0.064 = 0.256 um), which is 34.56 um. The slice pitch is the largest multiple of it that leaves a channel of at
most 12 um. Since 60.48 + 12 = 72.48 um, that is 2 x 34.56 = 69.12 um. Across an arm the origin keeps the M5 or M4
track of the slice's south-edge pins and the 0.256 um period.

.. list-table:: Outline dimensions
   :header-rows: 1
   :widths: 34 22 44

   * - Region
     - Size (um)
     - Derivation
   * - Arm width, corner width and height
     - 158.76
     - Slice and strip.
   * - Slice position across the arm
     - 0
     - The slices take the arm's outer edge.
   * - Strip between slices and notch
     - 5.40
     - 158.76 - 153.36. It needs at least 5.0 for about 300 port buffers per slice and their wires, and routes
       more densely than the channels.
   * - Gap between corner and slice 4 or slice 0
     - 14.04
     - The first origin at least 158.76 + 1.08 on the 34.56 grid is 5 x 34.56 = 172.80.
   * - Channel between slices
     - 8.64
     - Slice pitch 69.12 less 60.48, within the 12 um limit.
   * - Slice origins along each arm
     - 172.80, 241.92, 311.04, 380.16
     - 172.80 + 69.12 k for slices 4 + k and k.
   * - Far-end margin
     - 28.44
     - Slice 7 ends at 440.64.
   * - Arm length
     - 310.32
     - 469.08 - 158.76.

The corner is far larger than the top's own cells need, about 3 300 um\ :sup:`2` at synthesis in 25 200 um\ :sup:`2`.
Its size is set by the two arm widths, and the spare area serves the turn of the long buses and the lane-port pins.

The rasterizer, AXI4-Lite, clock, reset and test ports enter on the corner's west edge on M4, 244 pins in 158.76 um.
The lane port leaves on the corner's south edge on M5, 583 pins. Each slice's tile-buffer ports reach the notch edge
through the strip, 296 pins in 60.48 um, on M4 in the northern arm and on M5 in the eastern arm. Each notch pin is
0.024 um wide and stands 0.072 um back from the notch edge, the wide-metal spacing of M4 and M5, because the router
treats the notch as an obstruction and marks every pin nearer to it.

Routing layers and tracks
-------------------------

Slices route on M1 to M5, and the top on M1 to M7. M8 and M9 carry power. Every fourth M6 and M7 track over the whole
outline is reserved for chip routing that crosses the GPU, and the top places no wire and no via on it. Flops and
cells with five or more signal pins get one site of padding on each side from the first placement, so that the
density the placer sees is the density that the rule makes. Clock nets above the leaf level use M4 and M5 in the
slices and M6 and M7 in the top.

Each slice exchanges 387 signals with the top besides its clock (83 inputs and 304 outputs, of which 256 are color).
The signals of slices 5 to 7 run south on M7 over slice 4, and those of slices 1 to 3 run west on M6 over slice 0.

.. list-table:: Track budget of the long buses over slice 4 (M7) and slice 0 (M6)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Tracks
   * - Tracks across the 153.36 um slice, at 0.064 um
     - 2 397
   * - After reserving every fourth track
     - 1 797
   * - Lost to power via stacks, one track at each of the 80 strap columns
     - 80
   * - Clock trunk and its shields
     - 5
   * - Available
     - 1 712
   * - Needed by three slices, 3 x 387
     - 1 161
   * - Use
     - 68%

The longest of these wires runs from slice 7's south edge to the packer, about 330 um. On M7 (12.5 ohm and
0.147 fF per um) that is about 4.1 kohm and 49 fF, roughly 80 ps of wire delay, so it fits one cycle from a slice
flop to a top flop. The packer's 8-to-2 color select follows those wires in the same cycle and ends in a register of
its own, and the lane-port stage takes the beat in the next cycle. Repeaters, where slew needs them, stand in the
channels and the corner.


Power grid and IR drop
======================

Each slice layout has M1 and M2 rails along its rows and vertical M5 straps 0.408 um wide, alternately VSS and VDD
every 1.92 um from x = 0.96 um, with its supply pins on M5. A macro is 8.37 um wide and each supply repeats every
3.84 um, so at least two straps of each supply cross every macro in both layouts, which the grid stage checks. The
macros' own M4 supply bars join the straps above them. The northern slice has 40 straps of each supply, and the
eastern slice, 60.48 um wide, has 15 of VDD and 16 of VSS. The top has an M8 and M9 mesh with via stacks down to the
slices' M5 straps and to its own M1 to M5 grid in the corner, the channels and the strips.

Each layout fixes its stack positions in its own frame. The northern slice has five rows at y = 6.48 + 12.96 k um
(k = 0 to 4). The eastern slice has 25 rows at y = 2.1 + 6.2233 k um (k = 0 to 24), from the outline's south edge to
its north edge with one on the middle, because sign-off's drop analysis draws a hardened slice's current from the ends
and the middle of each supply strap, and the eastern straps run the outline's whole 153.36 um (run top-18). On each
row the top runs a pair of lines 1.6 um wide and 1.0 um apart, VDD below the row and VSS above it, and every M5 strap
gets one stack at the centre of its own supply's line, 1.3 um from the row. That makes 400 stacks a northern slice
and 775 an eastern slice. A stack has five V5 cuts across its strap and an M6 pad over them, and on each of its M7
tracks one V6 cut, an M7 pad and three V7 cuts onto the M8 line. A northern stack takes one M7 track, because the
northern buses cross the slices on M7, and an eastern stack three, two tracks apart. The power-grid
stage writes the straps, rows and points to ``via_stacks.tcl`` for the top and to ``power_sources.toml`` for the
slice's own IR-drop analysis. Each point lies on a free M6 and M7 track of the slice's own frame, counted from the
same track origin as the top's (0.016 um, pitch 0.064 um), away from every fourth track. Slice origins in both arms
are multiples of the 0.256 um period of the reserved tracks, and every slice is placed in R0, so every stack lands
exactly on the recorded point, and that point is a free track in every slice of its arm. An eastern slice placed MY
would move its stacks to another phase of the reserved tracks, because 60.48 um is 945 M6 tracks.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The slice gets 1.0%
(6.3 mV at 0.63 V) and the top 2.0% (12.6 mV), at the SS corner, taking 1.5 mW for each macro, which is 2.4 mA. The
slice's own analysis feeds its straps only at the stack positions, so the strap between two stacks counts in the
slice's share.

.. list-table:: Static IR drop at SS in the release run (release-1.0)
   :header-rows: 1
   :widths: 22 10 13 13 13 29

   * - Level
     - Share
     - VDD
     - VSS
     - Cells, worst
     - Worst point
   * - ``pwp_slice_east``
     - 1.0%
     - 0.41%
     - 0.57%
     - 0.36%
     - VSS at scoreboard bank 0's supply pin
   * - ``pwp_slice``
     - 1.0%
     - 0.85%
     - 0.87%
     - 0.29%
     - VSS at staging pixel 0's supply pin
   * - ``pwp_top``
     - 2.0%
     - 1.28%
     - 1.20%
     - 0.63%
     - at the eastern slices' supply pins (``u_slice2``)

The top's analysis sets each slice to the power of its own sign-off run and draws that current from the ends and the
middle of each of the slice's M5 straps. Its figure therefore includes the straps' run from those points to the
nearest stack, and the two shares overlap a little; their sum stays under 3% on both rails in both arms.

The plan also asked for M4 straps. They are not built, because the grid generator leaves the rails under and beside
an M4 strap without their vias to M5, and the rails with the M5 straps meet the slice's share without them, with
0.13 points (13% of the share) to spare on the worse rail (northern VSS). In both layouts the standard cells see at
most 0.36% of drop. The worst points are the macros' own supply pins, whose current flows through their M4 bars into
the M5 straps over them. M4 straps in the rows could not reach those bars, which lie under the macro's obstruction,
so they would not lower the worst drop. Where a strap covers only the end of a bar, the grid stage takes its via
out, because with the register file drawn empty that via's M4 would be a piece of bar narrower than the strap and an
even multiple of M4's width, which the DRC deck forbids.

Clock tree
==========

``clk`` enters on the west edge of the corner. The top builds a trunk on M7 up the northern arm and on M6 along the
eastern arm, with a drop in each channel, or in the gap beside the corner, to the clock pin in the middle of the
slice's south edge. Each slice builds its own tree on M4 and M5 from that pin. The top's own registers are given the
slices' insertion delay, so that every core-domain register meets the 100 ps skew target in flat timing. The
``clk_axil`` gate sits at the root of the top's tree, and its subtree is balanced with the core tree because the
AXI paths to and from the core are timed as ordinary paths.

The slice's flow takes the 12 register-file port gates off the clock before it builds the tree, and the tree
builder sees only the registers and the other clock gates. After the tree is built,
each macro's two gates are connected to the first net above the leaf level over the leaf buffer nearest the macro's
clock pins, and placed beside those pins. A gate then stands where a leaf buffer would, so the gated clock reaches the
macro at the latency of the registers that launch and capture its pins. The final stage writes
``reports/port_gates.rpt`` with the setup slack at SS and the hold slack at FF of each gate's enable.


Protocol models
===============

The ordering and bin rules are checked by two Murphi models, and ``make model`` runs them outside CI. The message
model holds the traffic of two slices as atomic messages, from the rasterizer through the queues, the scoreboard
counts, the staging slots, the tile-buffer requests, responses, credits and completions, the packer and the shader's
write-back. It checks that no read passes a pending write, that no read or write of bin N+2 happens while bin N still
has one to come, that counts equal the quads in flight, that warps never mix bins, that at most two bins are open, and
that no state is stuck. The pipeline model follows one slice's scoreboard cycle by cycle, with the read, modify and
write stages, the bank hash, the completion buffer and its priority rules, the per-count merge and the same-word bypass,
and checks after every cycle that the counts equal the pending writes, that no quad issues over a pending write, that
no completion finds its buffer full and that the slice never hangs. A fault variant of each rule must fail, and each
counterexample is a directed test.

The rules that the models forced are in the sections above. Owed completions are counted from the packer's request,
the bin N+2 hold also stops a lone marker, the partial warp on a blocked head is needed when the idle timeout is 0, and
a core reset without the integration rule lets an old credit return after the clear and overfill the credit counter.
The pipeline model forced the second half of rule 1 of the completion buffer. Without it a held quad that reads again
in every cycle keeps the decrement that would unblock it out of the bank, and the slice hangs once no further
completion arrives to fill the buffer. They also show that no count exceeds one. The other choices made in the models agree with the RTL. A slice's ready and
end-of-bin reports reach the packer in order, a bin with no quads closes without a beat, the close waits for room on
the lane port, the slot order within a bin and the order of responses and completions are free, and the check of a
merged update sees the counts before the decrement.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Left out
   * - Message
     - Cycle timing (requests, responses, pulses and credit returns are atomic), colors, primitive tags and written
       masks, the idle timeout (either off or free to fire), more than one core reset per run, the AXI domain. Sizes
       are 2 slices, 2 pixels, 2 slots, a queue of 2, a warp of 2 quads and 1 credit. Liveness is checked as the
       absence of stuck states only, because the full liveness check ran past five minutes.
   * - Pipeline
     - Two quads per cycle (one enters), slot and credit logic (a stall input only), end-of-bin tokens, counts wider
       than 2 bits. The buffer holds 3 entries per bank against 6, and a completion can return in the cycle after
       its quad issues.


Power
=====

The block's power is judged on sign-off's power run of the hazard-free workload (``test=workload``) at SS. Each slice
level is analysed in its own run, and the top's run counts each slice at the power of that slice's run. Every
register file is counted with the 1.5 mW that the IR-drop target assigns to it, on top of what its view gives. The
goals are 25.0 mW for each slice level (``pwp_slice`` and ``pwp_slice_east``) and 215.0 mW for ``pwp_top``, the
whole block.

Register files
--------------

The register file's view charges 1.345 pJ on every rising and every falling edge of ``rclk`` and of ``wclk``,
whatever the enables. An ungated macro therefore draws 4 x 1.345 pJ x 850 MHz = 4.57 mW at its clock pins, and the
six of a slice drew 27.50 mW in release-1.0 (4.58 mW each with their other inputs). Behind the port gates each
clock draws 2 x 1.345 pJ x 850 MHz = 2.29 mW times the share of cycles in which its gate is open. Run
signoff-1.1 is sign-off's whole run of the release 1.1 layouts, whose DEF the trial runs of ``runs/power-1.1.rst`` had
too and the release run release-1.1 rebuilt byte for byte, with the same figures. In the northern slice's run each staging port is enabled in 21% of the cycles, and each scoreboard bank reads in 21% and writes in 23%. The
scoreboard's read gate is open in more cycles, 30%, because it opens for every queue head and held quad on its bank
and for every buffered decrement, as the Clocks section gives. That gives:

.. list-table:: Clock power of one register file behind its gates
   :header-rows: 1
   :widths: 30 20 20 30

   * - Register file
     - Read gate open
     - Write gate open
     - Clock pins
   * - Staging
     - 21%
     - 21%
     - 2.29 x 0.42 = 0.96 mW
   * - Scoreboard bank
     - 30%
     - 23%
     - 2.29 x 0.53 = 1.21 mW

A register file's leakage is 0.13 mW. With the cells of the slice as they were in release-1.0 the budget of a slice
is:

.. list-table:: Power budget of a slice on the workload at SS
   :header-rows: 1
   :widths: 40 14 46

   * - Item
     - mW
     - Derivation
   * - Register files' clock pins
     - 6.3
     - 4 x 0.96 + 2 x 1.21, about 1.0 to 1.3 mW a macro
   * - Register files, assigned
     - 9.0
     - 6 x 1.5
   * - Register files' leakage and outputs
     - 0.8
     - 6 x 0.13
   * - Slice cells
     - 3.7
     - clock tree and gates 2.2, registers 0.9, logic 0.6 (release-1.0)
   * - Slice
     - 19.8
     - against the goal of 25.0

A busier workload run raises only the first row. The eastern slice's run keeps its ports busier than the
northern one's (staging enabled in 27% of the cycles against 21%), and its register files' clock pins draw 7.96 mW
against 6.42 mW, so the two layouts come to about 20 to 22 mW. Run signoff-1.1 gives these groups:

.. list-table:: Slice power by group on the workload at SS, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - ``pwp_slice``, release-1.0
     - ``pwp_slice``, signoff-1.1
     - ``pwp_slice_east``, signoff-1.1
   * - Register files' clock pins
     - 27.50
     - 6.42
     - 7.96
   * - Register files, assigned
     - 9.00
     - 9.00
     - 9.00
   * - Register files' leakage and outputs
     - 0.79
     - 0.79
     - 0.81
   * - Clock buffers
     - 1.56
     - 1.47
     - 1.57
   * - Clock gates
     - 0.66
     - 0.74
     - 0.63
   * - Registers
     - 0.91
     - 0.91
     - 0.99
   * - Buffers and inverters
     - 0.38
     - 0.41
     - 0.50
   * - Other logic
     - 0.18
     - 0.19
     - 0.22
   * - Slice
     - 40.99
     - 19.94
     - 21.68

``flow/handoff/power_groups.py`` forms these groups from sign-off's power run. The clock gates group holds the
slice's other clock gates as well as the 12 port gates.

Top and block
-------------

In release-1.0 the top's own cells drew 14.6 mW of the block's 344 mW (344 less 4 x 40.99 and 4 x 41.35). Its 5,918
registers had one clock gate, the AXI divider's. The reset ports' timing exception in the top's functional
constraints named every register's data pin, so every enable lay on an excepted path, and synthesis kept a
recirculation multiplexer on every register with an enable instead of gating its clock. Change P2 of release 1.1
bounds the raw resets to the synchronizers' first stage, so that synthesis can gate the top's registers as it gates
the slices'.

Eight slices at about 21 mW draw about 168 mW. The top's own cells add at most their release-1.0 figure and less
after P2, so the block is expected at about 175 mW. The release run release-1.1 (``runs/release-1.1.rst``) gives 178.3 mW for the block, each slice
counted with its own run and the top's own cells, with 54 clock gates, at 11.87 mW, against the goal of 215 mW.

Assumed register-file power
---------------------------

Two inputs of this budget describe no real macro. The 1.5 mW a register file is the specification's assumption for
IR drop, and it makes 9.0 mW of each slice and 72 mW of the block. The clock-pin energy comes from the register
file's typical-only view, which the analyses use at every corner. Together with its leakage the register files make
about 16 to 18 mW of each slice, most of its power. Every power figure of the block therefore rests on these
assumptions and is an estimate. A real macro's figures change the result, not the design, and the margin of about
3 mW a slice covers, for example, 0.5 mW more for each of its six register files.


Targets
=======

Every target holds at the SS corner (0.63 V, 100 C) with OCV. Hold also closes at the FF corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock
     - 850 MHz (1176 ps)
   * - AXI clock
     - 425 MHz, core clock divided by two in the block, synchronous to it
   * - Scan shift clock
     - 100 MHz
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
   * - Input and output delay
     - rasterizer 530 ps, tile-buffer ports 410 ps, lane port 590 ps, AXI4-Lite 1180 ps
   * - Core-domain skew
     - 100 ps through the hierarchy
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Slice utilization
     - 53%
   * - Top channels between slices
     - at most 12 um wide
   * - Static IR drop
     - 3% per rail in all, 1.0% slice and 2.0% top, 1.5 mW per macro
   * - Power, hazard-free workload at SS
     - at most 25.0 mW for each slice level (``pwp_slice``, ``pwp_slice_east``) and 215.0 mW for ``pwp_top``, each
       slice counted with its own run, 1.5 mW per macro
   * - Modes
     - functional and scan shift, full scan, clock gating
   * - Throughput, hazard-free workload
     - two quads accepted per cycle, one warp every four cycles, and at least 1980 quads per 1000 cycles for a
       narrow primitive with completions returning
   * - Latency, hazard-free quad without contention
     - at most 10 cycles from the rasterizer handshake to the tile-buffer request
   * - Manufacturability rules
     - zero violations of the padding, clock-layer and reserved-track rules in the routed databases
