bins-1.3: bin ends that stall the check, and register reads in a core reset
===========================================================================

Release 1.2 has two defects at the block's ports with legal input, at queue depths 48 and 16 (review findings H1 and
H2 in ``doc/design_review.rst``). This record gives their causes, the change of the RTL that mends both, the layout
runs that it took, and the figures before and after. The release run of the change is recorded in
``runs/release-1.3.rst``.

H1: a bin end stalled the slice's check
---------------------------------------

A two-pixel-wide vertical primitive checks exactly one quad per cycle in each of its two slices, so every cycle in
which a slice checks nothing is lost for good once its queue has filled. In release 1.2 an end-of-bin token passed the
check register only once no staging slot of its parity still waited for its response. At every bin end each busy
slice therefore stopped for the read latency and about two cycles more. The two-bin sustained checks ended before the
queues filled, and read 1996.

The sustained checks now run 30 bins of 1024 quads (16 columns or 16 rows of 32 transfers) with the bench's own bank
(2 to 8 cycles from dequeue to response, one response per cycle, so reads are answered 3 to 14 cycles after their
request) and completions 8 to 24 cycles after delivery, and measure bins 3 to 30. The depth-16 checks run a copy of the
package with ``QUAD_QUEUE_DEPTH`` set to 16. On release 1.2's RTL::

    make check-narrow-sustained SUSTAINED_RTL_DIR=<release 1.2 rtl>
    narrow primitive, sustained with completions over bins 3 to 30: 1957.1 quads per 1000 cycles
    ERROR: narrow primitive sustains 1957.1 quads per 1000 cycles with completions returning, below 1980

The horizontal primitive gives each of its four slices one quad in two cycles, so a bin end costs it nothing at the
port, and it reads 1996.0 before and after. Its checks guard the mend.

The wait for the slots kept the order that the packer relies on: a slice kept one list of ready slots in response
order and answered a pack request only when its oldest ready slot had the requested parity, so no slot of the next bin
could become ready ahead of the last ones of the current bin. The mend changes how a bin end is ordered:

- The token spends one cycle in the check register. A register holds its bin end until no slot of its parity waits
  for its response, and then pulses ``pack_eob``, while the next bin's quads are checked and issue. A second token
  waits in the check register while a bin end is held, so a bin end is never reported ahead of an earlier one.
- Staging keeps the ready slots of each parity in response order, and a pack request takes the oldest ready slot of
  its own parity.

The first form of the staging change kept two order queues of 64 entries, one per parity (trials t13 and t13b). It met
the rate, but the routed slice came to 54.1% (northern) and 54.2% (eastern) against the outline's 53%::

    slice utilization, routed                       54.1%            <= 53%  FAIL  cells 3567, taps 49, macros 1404 of 9275 um2

Taking the lowest-numbered ready slot of a parity instead, with no order kept, cost no flops but reordered delivery
within a bin, so completions no longer alternated banks and the vertical rate fell to 1923.9. The final form links
the ready slots of each parity through one next-slot field per slot, with a head and a tail for each parity: the same
order as the two queues in 384 flops, against the 448 of release 1.2's single queue. The bench gives the same figures
as with the two queues, and the routed slices come to 51.5% and 51.6%.

H2: register reads in the first cycle of a core reset
-----------------------------------------------------

STATUS bit 8 was the synchronized core reset itself, asserted from cycle e+1, while the blocked heads, the parity,
the open bins, ERROR, QUAD_COUNT and WARP_COUNT come from registers with a synchronous reset, which take their reset
values at edge e+2. A read sampled in cycle e+1 therefore returned bit 8 with the old fields (0x501 for a blocked
slice 0 and one open bin) and the old counts. Every core value now reads as its reset value while the synchronized
reset is asserted, from cycle e+1, which the interface specification's table "Reset at the ports" gives.

``test=reset_core`` reads STATUS with a blocked head and an open bin for slices 0, 3 and 7, and QUAD_COUNT,
WARP_COUNT and ERROR, with the sample in cycle e and in cycle e+1. On release 1.2's RTL::

    STATUS read across a core reset, slice 0, arready in cycles e and e+1: 00000501, expected 00000100
    QUAD_COUNT e+1: 00000009, expected 0 (ERROR); e: 00000009
    BENCH FAIL, 6 errors

Tests added
-----------

- ``test=narrow`` runs 8 bins of 1024 quads and measures from bin 3 (1968.0 on release 1.2, 1996 after); the make
  checks run 30 bins at depths 48 and 16.
- ``test=reset_core`` has the reads above.
- ``test=fill`` ends a bin of each parity on a ready, unread slot, for every slot of slice 0, with the idle timeout
  off, and holds the last quad's delivery to 22 cycles after the token. This catches a bin end that waits for a
  slot's read, the mutant that eastern trial sign-off runs left alive (``rtl/pwp_slice_staging.sv``, the ready flag
  cleared on every cycle but its read); fault case ``slot_unready_until_read`` plants it on slot 37.
- The slice port testbench sends two bins with held responses and checks that the next bin's requests issue while the
  first bin's responses are held, that each bin end comes once and only after its slots' ready pulses, and that a
  pack request returns the oldest ready slot of its parity. On release 1.2's RTL it reports 11 errors.

Layout runs
-----------

The change was laid out once for each staging form, in full, by the flow. Two flow faults that the new netlists
showed were mended on the way:

- Slice routing routes again any net whose wire shuts a side of an edge pin's window. It closed all of that net's old
  wire in the edge band, the stub into its own pin included, so the eastern slice's rerouted ``scan_mode`` met the
  closed spot at its own pin (9 violations, trial t13), and two northern response nets found new spots after one
  round. Shapes that touch the net's own pin are now left open, and the reroute repeats for up to three rounds.
- The top's ECO named one scan endpoint from an earlier run. On the new top the head of chain 33 is another register,
  which sign-off read at -0.6 ps at FF (trial t13); the ECO now finds every scan-in endpoint within 5 ps of hold.
  The flat timing then found ten lane outputs (``lane_quad0[19]``, ``[21]`` to ``[27]``, ``[30]``,
  ``lane_quad1[0]``) short of hold at FF by up to 2.3 ps (trial t14), against a slice register as reference; the
  ECO puts a delay cell before each of their output buffers. Flat hold is then +0.2 ps.

No ECO script or patch of an earlier release is left unused: the ECO stage runs in every build.

Figures before and after
------------------------

Release 1.2 is its release run (release-1.2). Release 1.3 is trial t14 with the top's ECO as above, whose figures
``runs/signoff.csv`` holds; the release run release-1.3 rebuilds the same layouts.

==================================================  ==================  ==================
Figure                                              release 1.2         release 1.3
==================================================  ==================  ==================
Vertical, 30 bins, depth 48, quads per 1000 cycles  1957.1              1996.0
Horizontal, 30 bins, depth 48                       1996.0              1996.0
Vertical, 30 bins, depth 16                         1953.7              1994.9
Horizontal, 30 bins, depth 16                       1996.0              1996.0
Hazard-free workload, quads per 1000 cycles         1999                1999
Cycles per warp x100                                400                 400
Quad latency to the request, worst in the bench     6 cycles            6 cycles
Cells at synthesis, slice and top                   13,776 and 15,183   13,674 and 15,172
Slice utilization, northern and eastern             52.1% and 52.2%     51.5% and 51.6%
Setup at SS, ``pwp_slice``                          +40.9 ps            +80.0 ps
Setup at SS, ``pwp_slice_east``                     +74.1 ps            +133.2 ps
Setup at SS, ``pwp_top``                            +73.9 ps            +114.1 ps
Hold at FF, three levels                            +12.1, +8.1, +8.3   +11.0, +12.9, +8.1
Flat setup at SS and hold at FF                     +40.5, +2.4 ps      +79.3, +0.2 ps
Power, three levels, mW                             19.94, 21.68,       19.77, 21.66,
                                                    178.36              177.35
==================================================  ==================  ==================

Not done or weak
----------------

- Flat hold is +0.2 ps at FF, on a lane output against a slice register as reference, the same class as G2.
- The mutant survivors northern 11 and eastern 9 (a port gate's test pin held at 0) stay argued, not proved.
- The specification's condition of 9 cycles for a read is narrower than the bench's bank, which answers in up to 14;
  the rate holds there too.
