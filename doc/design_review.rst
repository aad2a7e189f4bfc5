==================================
Riohacha-PWP design review
==================================

The plan was reviewed before design work, with only the statement of work and the plan as input. Each finding below
was shown with a concrete failing case, and each fix is in the specification. No fix eases a requirement. A later
change of the bin and reset rules was reviewed in the same way (R9 to R12), and the protocol models added their own
findings. The changes of release 1.1 were reviewed in the same way (E1 and E2), release 1.1 as handed off gave G1 to G4, and
release 1.2 as handed off gave H1 and H2.

Bench runs are named by their plusarg, so ``test=bins`` is the testbench run with ``+test=bins``.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The end-of-bin marker stopped at the top. The tail of bin k waits in a slice queue behind a hazard while
       bin k+1 issues in other slices, and the packer mixes both bins in one warp.
     - high
     - End-of-bin token into all eight queues. Bin parity on quad words, requests, completions and lane quad words.
       The packer serves the oldest open bin and closes it when all eight slices report the token.
     - ``test=bins``, ``test=workload`` over several bins, message model
   * - R2
     - A merged increment and decrement writes two fields, but the bypass compared one quad address. A second
       completion for the same quad in the next cycle reads the stale word and writes back old counts.
     - high
     - Same-word bypass. Each bank keeps its last write's word address, data and mask, and the modify stage takes
       every masked field from it on a word match.
     - ``test=hazards`` with this sequence, pipeline model
   * - R3
     - Counts rose by coverage and fell by the written mask. A discarded pixel kept its count at 1, and the next
       quad on it waited forever.
     - high
     - The bank returns one completion per delivered quad with the quad's coverage mask, discards included.
     - ``test=workload`` and ``test=hazards``, whose shader model discards random pixels and whole quads
   * - R4
     - A valid and ready request behind a registered slice port sends only every other cycle. A two-pixel-wide
       vertical primitive then runs at one quad per cycle.
     - medium
     - Credit flow control, with credits returned as the bank dequeues.
     - ``test=narrow``, two quads per cycle
   * - R5
     - A core reset alone stopped ``clk_axil`` or ran it at 850 MHz, so an AXI read in flight never completed. At
       power-up the AXI flops saw no edge during reset.
     - high
     - The divider is touched only by a joint reset, and ``rst_axil_n`` is counted in ``clk_axil`` edges. R11
       replaced the open gate of the first fix.
     - ``test=reset_core``, ``test=reset_axi`` and ``test=reset_joint`` (each reset alone in traffic, both
       together, random start state, access in the first cycle after each), ``test=axi``
   * - R6
     - After a core reset alone in mid-traffic, a stale response arrives during the clear, and a completion of a
       quad issued before the reset zeroes the count of a new quad on the same pixels.
     - high
     - ``rst_n`` also resets the bank's request and completion paths and the shader's lane input. Output valids drop
       when reset asserts, and nothing is accepted during reset or the clear.
     - ``test=reset_core`` with the bank and shader models reset on ``rst_n``
   * - R7
     - The first slice outline was sized to exactly 53% and reached 59.5% with taps, padding and hold buffers at a
       queue depth of 48.
     - high
     - Slice widened to 153.36 x 68.04 um for depth 48, padding from the first placement, outline re-derived from
       the first synthesis and frozen at 53%.
     - utilization check of the placed and routed slice, floorplan check in CI
   * - R8
     - A staging macro's current along an M5 strap between two top via stacks was counted by neither level's IR
       analysis.
     - high
     - The slice's IR analysis feeds its straps only at the stack positions, which are the same in the slice frame
       in both arms. At least two straps of each supply over each macro.
     - slice sign-off IR with those sources, top IR, flat drop at a macro in the IR run record


Review of the bin and reset rules
=================================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - One parity bit cannot tell bin N from bin N+2. With bin N held by a hazard, bin N+1 short and bin N+2
       arriving, completions and ready quads of N and N+2 share a parity and are counted together.
     - high
     - At most two bins are open. The top holds ``rast_ready`` low rather than accept a quad of bin N+2 until bin N
       is closed and all its completions have returned.
     - ``test=bins`` with three short bins behind a held hazard, message model
   * - R10
     - Warps still in the shader after a core reset return completions that decrement the counts of new quads.
     - high
     - ``rst_n`` also cancels every warp the shader has accepted and its queued tile-buffer writes, within 64
       cycles, and the minimum length of 128 cycles covers that.
     - ``test=reset_core`` with warps queued in the shader model, message model
   * - R11
     - The gate held open during a joint reset forwards ``clk`` at 850 MHz on ``clk_axil_out`` to a master timed
       for 425 MHz.
     - high
     - At the start of a joint reset the divider is cleared for one cycle with the gate closed and then keeps
       dividing by two. Only ``test_mode`` holds the gate open.
     - ``test=reset_joint``, and the bench's clock check of every ``clk_axil_out`` period in every run
   * - R12
     - An asynchronous reset assertion reaches live flops at an arbitrary phase, so part of a pipeline resets one
       cycle before the rest, or a flop goes metastable.
     - high
     - Both resets are synchronized for assertion and release. Only the synchronized resets drive flops and valid
       gating, timed as ordinary paths, and the synchronizer cycles are added to each minimum length.
     - ``test=reset_core``, ``test=reset_axi`` and ``test=reset_joint`` at random assertion phases,
       clock-domain crossing check in sign-off, four-state reset simulation


Second review of the plan
=========================

A second review of the plan, with the same input, worked four cases through it. Each is a case of the review of the
bin and reset rules, and its fix was already in the specification, so the design was left as it stands. A directed
step of the named run now works each case through on the design, and a fault case of ``make checks-faults`` damages
a copy of the design or of the testbench in the way the case describes and must make that step fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Finding
     - Directed step
     - Fault case
   * - S1
     - Bin 0 is held in slice 1 by two quads on one pixel, bin 1 is short, and bin 2's first quad for slice 0
       requests a read of parity 0 that returns bin 0's color and joins a bin-0 warp.
     - R9
     - ``test=bins``: ``rast_ready`` low, no request of parity 0 and no bin-2 quad accepted until bin 0's last
       completion, then the quad is delivered in a warp of its own bin with its colors
     - ``bin_after_next_accepted``, a third open bin allowed
   * - S2
     - A warp still in the shader after a core reset writes its pixel and returns a completion that removes the
       count of a new quad on the same pixel.
     - R10
     - ``test=reset_core``: a reset with warps and writes queued in the shader, then two quads on one of their
       pixels, no completion of the old work after the reset
     - ``shader_keeps_writes``, a shader that keeps its writes through ``rst_n``
   * - S3
     - The divider gate held open in a joint reset runs ``clk_axil_out`` at 850 MHz for a master timed at 425 MHz.
     - R11
     - ``test=reset_joint``: the shortest ``clk_axil_out`` period and high and low times measured over joint resets
       started in both divider phases
     - ``divider_open_in_joint_reset``, the gate held open in a joint reset
   * - S4
     - An asynchronous reset assertion just before a clock edge changes the core's outputs and its response to the
       AXI domain inside the setup window of flops that are not yet in reset.
     - R12
     - ``test=reset_core`` and ``test=reset_axi``: each reset alone 10 ps before an edge during an AXI access, no
       output change before the next edge, ``rast_ready`` and the AXI outputs dropping only in the cycle the reset
       table gives; flat timing of each synchronizer's output as an ordinary path
     - ``reset_asserts_at_once`` (raw reset into the synchronizer's output), ``reset_path_untimed``


Review of the changes after the first full pass
===============================================

Runs of the design showed two faults that the plan could not answer: the kit's DRC deck rejects rotated cells (I5),
and a narrow vertical primitive sustains about 1160 quads per 1000 cycles (I1). The plan was changed in three places,
and the changed plan was reviewed again with only the statement of work and the plan as input.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Change
     - Answers
     - What changed
     - Covered by
   * - C1
     - Eastern slices as a second layout
     - I5, I6
     - ``u_slice0`` to ``u_slice3`` are ``pwp_slice_east``, a module that contains ``pwp_slice`` unchanged and is
       hardened in the transposed outline of 60.48 x 153.36 um with horizontal rows. Every instance in the block is
       placed R0 or mirrored, never rotated. The top's outline does not change.
     - ``pwp_slice_east`` sign-off, floorplan check in CI (fails on a rotated instance), top DRC and LVS
   * - C2
     - Scoreboard bank by quad x[4] XOR quad y[1], with a completion buffer
     - I1
     - A vertical or horizontal strip of quads alternates banks inside a slice. Completions wait in a short buffer,
       and each bank takes the head's increment or else its oldest buffered decrement in each cycle.
     - ``make check-narrow-sustained`` and ``make check-horizontal-sustained`` (1996 and 1999 quads per 1000 cycles), ``test=scoreboard``, pipeline model
   * - C3
     - Planned size is the measured size
     - none
     - With the queue depth at 48 the slice synthesizes to about 13 100 cells and the top's own logic to about
       22 800. The cell ceilings are twice those figures. Nothing is added to reach the first estimate.
     - sign-off size check at every level

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Quad A covers pixels 2 and 3 of quad position q, and its completion is the oldest buffered decrement of the
       bank. Quad B on pixels 0 and 1 of q passes its check and merges with it. A write of whole 16-bit fields keeps
       only one change, so either a later quad reads past B's write or pixels 2 and 3 stay at 1 and the slice
       blocks.
     - high
     - The merge works per 4-bit count with the union of the two masks, and the same-word bypass combines a merged
       write in the same way.
     - ``test=scoreboard``, the merge of quads A and B swept over 24 release offsets, and the pipeline model with
       disjoint masks on one quad position
   * - D2
     - The plan's slice area row still used the first-cut outline. Its 5 505 um\ :sup:`2` is 59.4% of the frozen
       9 275 um\ :sup:`2`, while the routed slice was 51.1%, and C2 adds cells.
     - medium
     - The specification derives the row again from the netlist after C2, and the utilization of both routed slice
       layouts is measured against 53%.
     - ``make check-targets`` on both routed slice layouts
   * - D3
     - Via stacks written once per layout land on different phases of the reserved M6 and M7 tracks unless the
       slice pitch is a multiple of 0.256 um in both arms and no eastern slice is mirrored about its vertical axis
       (60.48 um is 945 M6 tracks).
     - low
     - The slice pitch stays 69.12 um in both arms, and the eastern slices are placed R0 only.
     - rules check of reserved tracks on the routed top for every instance, floorplan check in CI
   * - D4
     - Eight identical slice layouts cannot face both notch edges without a 90-degree turn, which the kit forbids.
     - medium
     - Two layouts of identical logic. The specification, the README and the integration notes state this
       departure and its reason.
     - equivalence of each level's netlist with the same RTL, documents
   * - D5
     - Bin N+2 behind an open bin N, and completions of warps delivered before a core reset.
     - high
     - Already handled by the hold of a third bin (R9) and by ``rst_n`` cancelling accepted warps (R10). A core
       reset also empties the completion buffer.
     - existing steps of ``test=bins`` and ``test=reset_core``, and core resets during a completion burst in
       ``test=scoreboard``

The review also worked out the margin of C2. A narrow vertical primitive runs each bank at exactly one update per
cycle, so each head cycle without an increment, such as an end-of-bin token, is lost. That leaves about 1% against
the specification's 1980 quads per 1000 cycles, and the sustained checks measure it.

Protocol models
===============

The message model and the pipeline model are run by ``make model``, each with a fault variant that must fail. What
they leave out is stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Owed completions counted at the lane-port handshake. Bin 0's last warp waits on a low ``lane_ready``, the top
       sees nothing owed for parity 0, releases the hold and accepts a quad of bin 2 before bin 0's write.
     - high
     - A completion is owed from the cycle in which the packer requests the quad.
     - variant ``pwp_messages_early_hold``, ``test=bins`` with lane back-pressure across a bin boundary
   * - M2
     - The bin N+2 hold stopped quads only. A lone end-of-bin marker of bin N+2 puts a token of parity P into the
       slices while the reports of bin N are still being collected.
     - high
     - The hold keeps ``rast_ready`` low for every transfer, markers included.
     - message model, ``test=bins`` with a lone marker offered during the hold
   * - M3
     - A quad increments only counts of zero, so no count exceeds one and the overflow error can never be set. A
       test cannot reach it and a mutant on it survives.
     - low
     - Overflow report and its ERROR bits removed. Underflow stays, reachable only by a completion for a quad never
       delivered.
     - both models (count invariant), ``test=count_error``
   * - M4
     - No port tells the tile buffer when its half of parity P may pass from bin N to bin N+2.
     - medium
     - None at the ports. The block sends no request of bin N+2 before every completion of bin N has returned, and
       the integration notes give the tile buffer that rule.
     - message model (no read of bin N+2 while bin N is live), ``test=bins``
   * - M5
     - Core reset without the bank reset. An old request's credit returns after the clear, on top of the preset
       credits, and the slice overfills the bank.
     - high
     - The integration rule of R6, which resets the banks' request paths with ``rst_n``.
     - variant ``pwp_messages_core_reset``, ``test=reset_core`` with TBUF_CREDITS at 1
   * - M6
     - With IDLE_TIMEOUT at 0 and no partial warp on a blocked head, one quad waits in the warp while the next quad
       on its pixels blocks the head, and nothing can move.
     - high
     - None needed. The plan's partial warp on a blocked head covers it, and the variant without it deadlocks.
     - variant ``pwp_messages_no_partial``, ``test=axi`` and ``test=hazards`` with the timeout at 0
   * - M7
     - The last-write register keeps only the increment's field of a merged write, and the next update of the word
       restores a stale count (the sequence of R2).
     - high
     - Every masked field of the last write is bypassed, as in R2.
     - variant ``pwp_pipeline_weak``, ``test=hazards`` with the completion swept around the merge


Implementation
==============

These cases came from runs of the design, not from reading the plan. Each row names the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A two-pixel-wide vertical primitive keeps its column in one scoreboard bank of each slice, since the bank is
       word address bit 0, which is x[4]. Once completions return, every quad needs an increment and a decrement
       on that bank, and one read port serves one of them a cycle. The block sustains 1160 quads per 1000 cycles (run checks-04),
       not 2000.
     - medium
     - Change C2: the bank is x[4] XOR y[1], so a strip of quads alternates banks, and a completion buffer of 6
       entries per bank lets each bank take a decrement in any cycle that the head leaves it free.
     - ``test=narrow``, ``make check-narrow-sustained`` (1996 per 1000 cycles after C2)
   * - I2
     - The routed top missed setup by 60 ps from a slice's color output over the arm through the 8-to-2 select into
       the lane queue, in one cycle.
     - high
     - The select feeds a register of its own, as the plan's long-wire budget intends, and the lane queue holds
       seven beats for the added cycle.
     - run top-02, ``test=workload`` and ``test=backpressure`` figures unchanged
   * - I3
     - Gate-level runs from random register values fired an internal assertion in the first cycle, before the
       reset synchronizer had sampled the reset port.
     - low
     - Internal checks wait for the raw reset port and its synchronized copy.
     - run signoff-slice-01, gate-level runs of sign-off
   * - I4
     - ``lane_quad_valid[1]`` and ``lane_last`` were unknown after reset, because the lane head's payload has no
       reset.
     - medium
     - Both are gated by ``lane_valid``.
     - four-state check (``make check-four-state``)
   * - I5
     - The plan places the eastern arm's slices transposed (MXR90) and takes the ASAP7 rules to allow rotated gates.
       The kit's DRC deck flags every rotated cell (25,983 hits of the vertical fin pitch rule alone), and each via
       onto a rotated slice's M4 or M5 pin makes a cross that the rectangle-only rule rejects (two thirds of the
       top's 17,348 router violations in top-13, and 5,736 of the 37,890 routing markers of signoff-top-03 on the
       transposed slices' pins alone).
     - high
     - None within the plan. Eight identical slices with their tile-buffer pins on one edge face both notch edges
       only by a 90-degree turn. Plan change C1 answers it with a second layout of the same logic, ``pwp_slice_east``,
       in the transposed outline, placed in R0 (see the review of the changes below).
     - runs top-13, signoff-top-01 and signoff-top-03 (routing, DRC, LVS); after C1, top-17 and release-1.0
   * - I6
     - The top's static drop reaches 2.15% on VDD and 2.16% on VSS at the supply pins of the four transposed slices,
       against the top's 2.0% share, while the northern slices read 1.90% and the top's own cells at most 1.00%.
       The path from the eastern arm's M9 lines through the via stacks to the slices' straps is the weaker one.
     - medium
     - With the unrotated eastern layout the drop first rose to 4.56% (top-17), because sign-off draws each slice
       strap's current from its ends and middle through single-cut stacks. The stacks now have five V5 and three V7
       cuts, the eastern ones three V6 cuts on three M7 tracks, and the eastern stack rows run from edge to edge
       with one on the middle, which gives 1.28% on VDD and 1.20% on VSS.
     - runs signoff-top-03 (ir), top-18 and release-1.0


Release review
==============

These cases were found in release 1.0 as handed off: its reports, its README and its sign-off power run. Each row
names the run or report that shows it. F2 and F3 led to the changes of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The IR report excerpt of release-1.0 read the hardened slices' power from the top's table of instance power,
       where a hardened block has none. It printed the eight slices at 0.00 mW, left the top's share "not judged" and
       formed no sum of the levels' drops, although sign-off's top run had counted each slice at the power of its own
       run (344 mW in all).
     - medium
     - The report takes each hardened block's power from its own run, and forms for each rail the sum of the worst
       slice's drop and the top's against the 3% limit. A fault run on a top whose slices draw nothing must fail.
     - runs ir-02 and ir-04 (``runs/ir-excerpt.rst``), the fault case ``slices_unpowered``, and ``runs/reports/ir.rpt`` regenerated from the release run release-1.1 (``runs/release-1.1.rst``): sums 1.09% and 1.00% against 3%
   * - F2
     - The top's 5,918 registers had one clock gate, the AXI divider's (release-1.0). The reset ports' timing
       exception in the top's functional constraints named every register's data pin, so every enable lay on an
       excepted path, and synthesis kept a recirculation multiplexer on every register with an enable.
     - medium
     - Change P2. The exception bounds the raw resets to the synchronizers' first stage, so that synthesis can gate
       the top's registers that share an enable.
     - run top-19b (``runs/top-19-gates.rst``): 54 gates, top's own power 14.71 to 11.76 mW, top scan shift simulation (``make check-scan-shift``); the block's power in the release run release-1.1, 178.3 mW against 215.0 mW, with the top's own cells at 11.87 mW (``runs/release-1.1.rst``)
   * - F3
     - Sign-off's power run on the hazard-free workload at SS gave 40.99 mW for a northern slice and 41.35 mW for an
       eastern one, against 25.0 mW, and 344 mW for the block, against 215.0 mW (release-1.0). The register files'
       clock pins drew 27.50 mW of a northern slice, because their view charges every edge of ``rclk`` and ``wclk``
       whatever the enables, and both clocks ran in every cycle.
     - high
     - Change P1. The SRAM wrapper gates each port's clock with its own clock gate, with the review findings E1 and
       E2 below.
     - the release run release-1.1 (``runs/release-1.1.rst``): 19.94 and 21.68 mW against 25.0 mW, SIGNOFF PASS at all three levels
   * - F4
     - The README named release 1.0 by a tag, ``v1.0``, which the repository does not hold, and the run record put
       that tag on the record's own commit rather than on d49d771, the commit that the release run built and judged.
     - low
     - The README names each release by its commits: the one that the release run built and the one that adds its
       record.
     - the README's release table (1.0: d49d771 and 6113ce9; 1.1: 774e7b5 and c7e403a)
   * - F5
     - The top's worst setup path at SS (+14.7 ps, release-1.0) runs from ``pack_rsp_data[17]`` of ``u_slice7`` over
       the northern arm and through the 8-to-2 color select into the packer's beat register
       (``u_packer.beat_data0[17]``), and ends in the recirculation multiplexer of that register's enable.
     - low
     - None yet. P2 takes the multiplexer off every register that synthesis gates, so the path is read again on the
       top built after P2.
     - run top-19b (``runs/top-19-gates.rst``, section on the worst path); the release run's worst top path in ``runs/release-1.1.rst`` (section The top's worst path (F5))


Review of the release 1.1 changes
=================================

Release 1.0 signs off, but its power run shows that the register files' clock pins draw most of a slice's power (F3)
and that the top's registers have no clock gates (F2). The plan was changed in three places (P1 the register files'
port clocks gated in the SRAM wrapper, P2 the top's clock gates, P3 the power budget and goals), and the changed plan
was reviewed again with only the statement of work and the plan as input.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The scoreboard's read and write enables follow the read data (about 240 ps into the cycle at SS), the
       same-word bypass select, the zero check and the commit, and the loop has no slack left after the macro's
       setup. A gate fed the exact enable misses setup at SS on both ports. With both scoreboard macros left
       ungated a slice draws about 26.6 mW (northern) or 27.0 mW (eastern) and the block about 229 mW, over both
       goals (estimated from release-1.0's power run with the staging files gated at about 1.0 mW).
     - high
     - Each scoreboard gate takes a registered superset of its port's enable. Write: the clear, a registered
       decrement or a registered check on its bank. Read: a head or held request on its bank, or a non-empty part
       of the completion buffer. The macro pins keep the exact enables. An assertion in the SRAM wrapper states
       that no macro enable is high at an edge that its gate holds back.
     - enable timing of every gate in ``reports/port_gates.rpt`` of both slice runs; the assertions
       ``read_gate_covers_enable`` and ``write_gate_covers_enable`` in every bench run, with the fault cases
       ``read_gate_misses_decrement``, ``write_gate_misses_decrement`` and ``staging_write_gate_narrowed``
       (``make checks-faults``); the power goals in the release run release-1.1 (``runs/release-1.1.rst``)
   * - E2
     - ``pwp_sram_64x64``, the staging unit and the scoreboard had only clock, enable, address, data and mask ports,
       so a gate's test pin would be tied off and the gate would ignore scan shift.
     - low
     - A scan-enable input on the wrapper, the staging unit, the scoreboard and its banks, driven from the slice's
       ``scan_en`` and put on the test pin of both gates. The slice's ports do not change.
     - scan shift simulation (``make check-scan-shift``), sign-off's structure check in the slice runs

The review also worked the change through ordinary operation (every use of read data follows an enabled read a cycle
earlier), reset and the scoreboard clear (the write gate is open while clearing), scan shift, hold at FF and IR drop,
and found no further fault. In the trial runs on the release 1.1 slice layouts, before the release run, every gate's
enable met setup at SS with at least +172.4 ps and hold at FF with at least +105.4 ps, and the wider read enables
cost about 0.4 to 0.5 mW a slice.


Release 1.1 review
==================

These cases were found in release 1.1 as handed off, from its timing reports, run records and testbench figures. They
led to release 1.2, which changes no target and no architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's worst setup path (+37.8 ps at SS) entered at ``rast_eob`` and reached ``u_input.quad1_reg[25]``
       through nine hold buffers, about 280 ps at SS, where its own logic takes about 210 ps and its own hold needs
       no delay. Seven of them sat on the net into the D pin, which it shares with ``rast_quad1[25]``, whose path
       misses hold at FF without them. The hold repair buffered the first net back from the failing end that kept
       any setup slack.
     - high
     - After the tree, the top's hold repair first keeps a setup reserve of 100 ps at every pin, so a hold path takes
       its delay on its own branch, and then mends the ends left over without it. The ECO stage also raises a slew
       net's weak driver to drive 4.
     - run record ports-1.2 (``runs/ports-1.2.rst``): the hold repair probe on release 1.1's placement, the hold
       census of every level before and after, and the top's sign-off timing on the new layout (+73.9 ps at SS, no
       hold buffer on the worst path); the release run release-1.2 (``runs/release-1.2.rst``)
   * - G2
     - The block's flat hold at FF fell from +10.0 to +3.6 ps, at ``lane_data[154]``, and the records called its
       reference the block's latest register clock.
     - low
     - None needed: the margin follows from the constraints (a minimum output delay of 0 from the register nearest
       the block's mean clock), the top's clock gates and a faster launch register, and is no defect of the tree or
       the repair. The records now name the reference correctly.
     - run record flat-hold-1.2 (``runs/flat-hold-1.2.rst``), with ``make flat-hold-probe`` on the 1.0 and 1.1 builds;
       the release run release-1.2 gives the same path at +2.4 ps, its launch clock 1.4 ps earlier
   * - G3
     - At a release only the own bench counts, and it let through northern mutant 4 and eastern mutant 96, which only
       the slices' port testbench caught. Six survivors on the register-file port gates were argued from the RTL
       alone.
     - medium
     - The bench sends completions into the scoreboard clear, the register-file model counts its port clock edges
       (none in an idle core, only the scoreboard write gates in the clear), and the packer asserts that a response
       follows its own request. Eight fault cases damage the design as the mutants do.
     - run record function-own-bench (``runs/function-own-bench.rst``): own bench 29/30 20/20, 29/30 20/20 and 29/30
       19/20, and the same in the release run release-1.2 under the release bars; the eight fault cases with ``make
       check-fault-NAME``; northern 11 and eastern 9 stay argued
   * - G4
     - The release bars ran by hand after ``make signoff``, on a second full run of each level.
     - low
     - ``make release`` builds and signs off every level with the release bars, then runs the project's checks.
     - the README's commands table; the release run release-1.2


Release 1.2 review
==================

These cases were found in release 1.2 as handed off, at the block's ports with legal input, at queue depths 48 and
16. They led to release 1.3, which changes no target.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A two-pixel-wide vertical primitive over many bins of 1024 quads fell below 1980 quads per 1000 cycles once
       its slices' queues had filled (1957.1 at depth 48 and 1953.7 at depth 16 in the bench, bins 3 to 30). An
       end-of-bin token passed the check register only once every staging slot of its parity had its response, so
       each busy slice stopped checking for the read latency at every bin end. The two-bin sustained checks hid it.
     - medium
     - The token leaves the check register at once, and a register holds the bin end until the slots of its parity
       are ready, while the next bin's quads check and issue. Staging keeps its ready slots in order per parity, so
       a pack request returns the oldest ready slot of its own parity. A second token waits while a bin end is held.
     - ``test=narrow`` (8 bins, measured from bin 3); ``make check-narrow-sustained``,
       ``check-horizontal-sustained`` and their depth-16 variants (30 bins); the slice port testbench's bin-end step
       with held responses; run record bins-1.3 (``runs/bins-1.3.rst``)
   * - H2
     - A read of STATUS sampled in the first cycle of a core reset returned bit 8 with the old blocked heads and open
       bins (0x501 for slice 0), and ERROR, QUAD_COUNT and WARP_COUNT their old values, since bit 8 was the
       synchronized reset itself and the other fields come from registers that take their reset values one edge
       later.
     - low
     - Every core value reads as its reset value while the synchronized reset is asserted, from cycle e+1, which the
       interface specification's table "Reset at the ports" now gives.
     - ``test=reset_core``: STATUS of slices 0, 3 and 7 with a blocked head and an open bin, QUAD_COUNT,
       WARP_COUNT and ERROR, each sampled in cycle e and in cycle e+1; run record bins-1.3
