ports-1.2: hold repair at the top's ports
========================================

Release 1.1's worst top setup path at SS (+37.8 ps in the release run) enters at ``rast_eob`` and reaches
``u_input.quad1_reg[25]`` through nine hold buffers: ``hold18065`` and ``hold18066`` ahead of the input buffer, and
``hold17984`` to ``hold17988``, ``hold22622`` and ``hold23541`` ahead of the D pin. Together they take about 280 ps at
SS in a path whose own logic takes about 210 ps. This record finds which view of the layout's hold repair called for
them, fixes the repair at that cause, and counts the hold buffers of every level by path class before and after.

Which view called for them
--------------------------

The hold repair probe (``checks/hold_repair_probe.tcl``, ``make hold-repair-probe``) replays the top's clock-tree
stage on release 1.1's placed database and reports the hold paths into the D pin of ``u_input.quad1_reg[25]`` in all
four scenes of the repair (functional and shift mode, slow and fast corner), before and after each repair. It rules
out each view that could have been at fault:

- The input delay has its reference pin in every scene. The external delay starts at the reference register's clock,
  416.8 ps at the slow corner and 252.8 ps at the fast one, in both modes.
- The shift mode adds nothing here. Its scenes give the same slack as the functional ones, since the path crosses no
  test logic and the shift constraints give the rasterizer inputs their functional budgets.
- The slice-pin margin does not apply, since no slice pin is on the path.

The ``rast_eob`` path itself needs no hold delay. After the setup repair it meets hold by +29.6 ps at the fast corner
with none, against a repair margin of 10 ps. The D pin has another start, though. ``rast_quad1[25]`` reaches the same
AO32 through its input buffer alone, and misses hold by 35.5 ps at the fast corner, before the setup repair as after
it::

    hold repair probe: after the setup repair, scene fast          (release 1.1's placement, PROBE_ONE_PASS=1)
    u_input.quad1_reg[25]$_DFFE_PP_/D  319.66  284.21  -35.45 (VIOLATED)    from rast_quad1[25]
    u_input.quad1_reg[25]$_DFFE_PP_/D  319.66  349.26   29.60 (MET)         from rast_eob

That miss is real under the constraints. The port's minimum delay of 0 counts from the early clock arrival of the
reference register (252.8 ps at FF in the tree stage's estimate), and the capture register's late clock arrives at
307.8 ps, so with the uncertainty and hold time the path must take about 67 ps, where an input buffer and an AO32 take
about 31 ps. The routed layout calls for less, but still for some. In the release run's sign-off session at FF
(``make signoff-path-probe``, on the run's own database and parasitics) the reference ``u_lane.entry[2][33]``
arrives early at 237.3 ps and the capture clock late at 288.2 ps. The port, input buffer and AO32 take 28.8 ps and
the seven hold buffers 82.0 ps, for +50.4 ps, so the path would miss by about 32 ps without them. Most of the 51 ps
between the two clocks is on-chip variation, the 0.95 and 1.05 derates on about 250 ps of insertion delay at each
end. The tree stage's estimate put the capture clock about 20 ps later than the routed layout has it, so the repair
there added more delay than sign-off needs.

The cause is where the repair put that delay. The repair walks back from the failing end and buffers the first net
whose loads keep some setup slack, and with a setup margin of 0 that is the net into the D pin, which the
``rast_eob`` path shares. The five buffers ``hold17984`` to ``hold17988`` went there in the tree stage, and two more
(``hold22622``, ``hold23541``) in the repair on the global routes. The ``rast_quad1[25]`` branch, between its input
buffer and the AO32, had hundreds of ps of setup slack and took none. The two buffers ahead of ``input37`` serve the
``rast_eob`` ends ``u_input.in_eob`` and ``u_distributor.bin_started``, which miss hold by 10.5 and 4.3 ps at FF
after the setup repair (the same probe with ``PROBE_PIN`` at their D pins).

Fix
---

After the tree, the top's hold repair now runs in two passes (``flow/top/cts.tcl``). The first keeps a setup reserve
of 100 ps at every pin (``hold_setup_reserve`` in ``flow/top/settings.tcl``), so that each hold path takes its delay on
a branch of its own where it has one. The second, without the reserve, mends the ends that the first could not
reach; in the trial runs it found none. The repairs on the global routes are as in release 1.1. No budget, margin or
constraint changed.

The same probe on the same placement with the new repair puts the five buffers between ``input87`` and the AO32, on
the ``rast_quad1[25]`` branch. In the tree stage's estimate the D pin's worst setup path then has +170.5 ps (from
``rast_valid[0]``), where it had +23.2 ps (from ``rast_eob``) with release 1.1's repair::

    make hold-repair-probe PROBE_ONE_PASS=0   (release 1.1's placement, after the hold repair)
    rast_quad1[25] -> input87 -> hold17984 ... hold17988 -> AO32 B1 -> D    hold  +23.0 ps (fast, both modes)
    worst setup into the D pin, from rast_valid[0]                           setup +170.5 ps (slow)
    make hold-repair-probe PROBE_ONE_PASS=1
    worst setup into the D pin, from rast_eob through hold17984 ... hold17988  setup +23.2 ps (slow)

With the rasterizer ports off the critical path, the worst top path became a colour return that the ECO stage had
made slow. Its slew repair had put a repeater halfway along a ``pack_rsp_data[61]`` net but left the net's INVx2
driver as it was, and the wire up to the repeater took 44.5 fF (0.365 ns of slew at SS, and 0.427 ns at the
repeater's input on another net, against the limit of 0.32 ns). The ECO stage now also raises a driver weaker than
drive 4 to drive 4 where its family has one (``flow/top/eco.tcl``); before, only drivers of drive 1 or less were
doubled.

What was tried and did not help
-------------------------------

- Two passes on the global routes as well (trial t1). The second pass added 681 buffers to ends that the first had
  left between 0 and 5 ps, 5,309 hold buffers in all against 4,652, for no gain in setup at the global route.
- A reserve of 50 ps with two passes on the global routes (trial gr-r50): 675 buffers more, for the same reason.
- The reserve on the global routes' first repair round alone (trials t1 and t8). Global routing came out with 4,628
  hold buffers and +57.5 ps of setup, but detailed routing stopped at 1,471 violations after 12 rounds, at 4 and at 8
  threads alike, most of them at the arms' mouth (x 125 to 200 um, y 150 to 225 um) on nets of setup repair's
  buffers. With the global routes repaired as before (trial t8s) the route closed with no violation in 1,753 s.
- The two-pass repair in the slice flows (trial s1). The slices' worst setup paths carry no hold buffer (below), the
  tree stage gave the same result, and the global routes took 26 and 21 buffers more. The slice flows are unchanged.

Results
-------

The new layout is trial t8s: the top built at 8 threads on release 1.1's slice layouts, which the slice flows
reproduce unchanged, at commit 20cfc6a. Its sign-off timing comes from ``signoff run signoff/pwp_top.toml --only
bench,size,placement,routing,power,timing --record`` on that build (run record-1.2), in which every timing check
passes. Setup is at SS, hold at FF, in ps.

==================================  ==========================================  ==========================================
Figure                              release 1.1 (release-1.1)                   release 1.2 layout (record-1.2)
==================================  ==========================================  ==========================================
Top setup, func                     +37.8, ``rast_eob`` to                      +73.9, ``lane_ready`` to
                                    ``u_input.quad1_reg[25]``, 9 hold buffers   ``u_lane.stored[2]``, no hold buffer
Next setup paths                    +43.9 to +48.7, more ``rast_eob`` paths     +93.1 ``rast_eob`` to ``u_input.ready_reg``,
                                    into ``u_input.quad1_reg``                  +95.1 a colour return
Top hold, func and shift            +8.7, ``u_lane.head[527]`` to the SI pin    +8.3, the same path
                                    of ``u_lane.entry[0][538]``
Top shift setup                     +7.83 ns                                    +7.83 ns
Top hold buffers                    4,652, 173.2 ns at SS                       4,627, 173.6 ns at SS
==================================  ==========================================  ==========================================

The release run release-1.2 rebuilt this top byte for byte from a clean checkout and gave the same figures
(``runs/release-1.2.rst``). The setup margin that returns at the top is 36.1 ps, all of it at the rasterizer ports: the ``rast_eob`` paths into
``u_input.quad1_reg`` no longer carry the D-pin buffers, and the limit passes to the lane port's ready input, whose
path holds no hold buffer. The slice layouts, and so their figures, are those of release 1.1.

Hold buffers by path class
--------------------------

``make hold-census`` (``checks/hold_census.tcl``) takes each hold buffer of a routed level, classes it by the worst
hold path through it, and sums its delay at SS without derates from the flow's final parasitics. Buffers that the
functional mode does not time (the raw resets into their synchronizers) are classed in a shift-mode session. Before
is the release 1.1 build, after is trial t8s.

=========================  ==================  ==================  ==================  ==================
Path class                 Top, before         Top, after          Northern slice      Eastern slice
=========================  ==================  ==================  ==================  ==================
Input to register          299, 9,803 ps       264, 8,805 ps       763, 28,648 ps      919, 33,056 ps
Input to register (shift)  8, 302 ps           8, 302 ps           --                  --
Register to output         9, 335 ps           10, 368 ps          --                  --
Register to register       1,821, 66,722 ps    1,844, 67,504 ps    509, 18,329 ps      526, 18,484 ps
To or from slice pins      2,515, 96,041 ps    2,501, 96,662 ps    --                  --
To or from register files  --                  --                  382, 17,426 ps      1, 61 ps
All                        4,652, 173,203 ps   4,627, 173,641 ps   1,654, 64,403 ps    1,446, 51,601 ps
=========================  ==================  ==================  ==================  ==================

The count hardly moves, because the fix moves hold delay rather than removing it: 35 fewer buffers on
input-to-register paths, whose delay now sits on each input's own branch. Two thirds of the top's hold delay is on
paths to and from the slices' pins and most of the rest between the top's own registers. Both follow from the same
on-chip variation as the ports (the derates on 250 ps or more of insertion delay at each end) and from the slice-pin
hold margin of 10 ps (``slice_pin_hold_margin``). Neither kind sits on a path that limits setup, so this release
leaves them as they are.

The slices
----------

Neither slice's worst setup path at SS carries a hold buffer (release 1.1: northern +40.9 ps, a register file's read
data into ``u_queue.fill_q[5]``; eastern +74.1 ps, ``u_control.clearing_q`` to the ``pack_clearing`` output). The
eastern slice's worst hold path at FF, the ``tbuf_cpl_mask[2]`` input at +8.1 ps, has no hold buffer either: the input
buffer drives a long wire to ``u_inputs.tbuf_cpl_mask_q[2]``, and the 8.1 ps is what remains of its 27.5 ps path after
the 12.4 ps between the reference's early and the capture's late clock, the 8 ps uncertainty and the hold time. Most
of the slices' hold buffers are on input-to-register paths (763 northern, 919 eastern), which the slice's port budgets
(a minimum input delay of 0 from the mean clock) call for in the same way as at the top.
