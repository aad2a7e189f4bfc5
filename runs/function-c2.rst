function-c2: the testbench against the completion buffer
=========================================================

The scoreboard change C2 (bank x[4] XOR y[1], a completion buffer of 6 entries per bank, per-count merge) was merged
from the RTL branch into the bench branch twice, at 2abfb3c (merge c58b953) and at 9b4a17c (merge c3d53ed), and the
testbench gained the ``scoreboard`` run, a horizontal primitive in the ``narrow`` run and the sustained-rate check
``make check-horizontal-sustained``. The final figures come from d81b894, which holds the RTL of 9b4a17c.

Bench
-----

``signoff run signoff/pwp_top.toml --only lock,design,bench,coverage,mutants --out build/so/mutants -j 3`` on d81b894
passed all twelve runs in Verilator, 6.5 s of simulation in all (the ``scoreboard`` run 1.0 s)::

    PASS  bench        15 of 15 items passed, 326 s
    figures: bench_quads_per_kcycle=1999 bench_cycles_per_warp_x100=400

Every run also passes in the four-state simulator on d81b894. The sustained rates, from ``make check-narrow-sustained``
and ``make check-horizontal-sustained`` on d81b894:

================================  ================  ==================
Quads per 1000 cycles             main before C2    C2 RTL (d81b894)
================================  ================  ==================
Vertical, two pixels wide         1160, fails       1996, passes
Horizontal, two pixels tall       1999, passes      1999, passes
Hazard-free workload              not run           1999
Workload cycles per warp x100     not run           400
================================  ================  ==================

The column before C2 is the bench of 13ce72c on the RTL of e38b81d. Since e2d4f0b the bench's own ``narrow`` run holds
both rates to 1980 as well, as the specification's Throughput section now asks. The horizontal primitive spreads each
quad row over four slices, so it already ran at full rate with the bank from x[4] alone. Both checks fail on a damaged
input, as the fault cases below show: the bank from x[4] alone gives 1232 on the vertical primitive (the buffer lifts
it from 1160) and the bank from y[1] alone gives 1248 on the horizontal one.

Fault cases
-----------

Each bench case of ``tests/cases/check_faults.tsv`` was run by ``make check-fault-CASE`` on d81b894 and caught::

    fault buffer_full_ignored: caught, exit 1: slice 0 requests paused at most 0 cycles in a burst of 24 completions on its bank
    fault held_decrement_not_first: caught, exit 1: head blocked on slice 2 quad 6 not requested within 64 cycles of the completion that lowers its count
    fault merge_per_field: caught, exit 1: quad on A's pixels while B's write is held, A's decrement lost in the merge: 1 quads not delivered
    fault merge_bypass_decrement_only: caught, exit 1: the quad behind B on one of its pixels was requested while B's write is held
    fault completion_bank_x4: caught, exit 1: first batch's pixels again after the burst, a decrement lost or applied to the other bank
    fault buffer_kept_in_reset: caught, exit 1: register 0x0c reads 00000080, expected 00000000
    fault next_bin_skips_hazard: caught, exit 1: of bin 1 requested while bin 0's write on its pixels is held
    fault narrow_bank_x4: caught, exit 1: narrow primitive sustains 1232 quads per 1000 cycles with completions returning, below 1980
    fault horizontal_bank_y1: caught, exit 1: horizontal primitive sustains 1248 quads per 1000 cycles with completions returning, below 1980
    fault slot_zero_never_free: caught, exit 1: slice 6 request with tag 1 while every staging slot is free, expected slot 0
    fault head_read_without_quad: caught, exit 1: hazard-free quad 01475c007 took 11 cycles from handshake to tile-buffer request
    fault buffer_full_early: caught, exit 1: slice 0 bank 0: requests paused 1 cycles with five completions buffered, below a full part of 6

The four earlier bench cases (``bin_after_next_accepted``, ``shader_keeps_writes``, ``divider_open_in_joint_reset``,
``reset_asserts_at_once``) are still caught on d81b894.

The burst step's pause measured 18 or 19 cycles in every slice in the four-state simulator and 14 to 19 in Verilator,
so its bound was set at 10 cycles in 5d3bbec, which the fault case's pause of 0 still fails. A fourth top run on
aa61018, which has that bound, gave the figures of d81b894 again: 29 of 30 and 19 of 20 mutants caught, with the same
two survivors, 99.6% of lines and 98.2% of branches.

Two steps needed a second try. The first merge step released A's write before the shader's random latency had
passed, so A's completion came after B had issued and no merge happened, and the bypass fault passed. A now waits 48
cycles before the train, the train is 16 quads long, and the run fails unless at least 12 of the 24 merge steps see A's
completion at the pins at least 5 cycles before B's request (18 do). The first bin-boundary step released A before B
reached the head, so a bin N+1 quad that ignored its hazard went unseen. One round now holds A until B has waited 30
cycles at the head.

Coverage and mutants
--------------------

Three runs of lock, design, bench, coverage and mutants were made at the top, each with the command above, and two at
the slice with ``signoff/pwp_slice.toml`` and ``--out build/so/mutants_slice``. A third slice run, started on
c3d53ed, was stopped in its bench stage when the partial-burst step was added. The slice's configuration includes the
power-grid stage's ``power_sources.toml``, which this build folder did not hold, so a copy from another build of the
same slice was placed in ``build/pwp_slice``. It serves only the IR check, which was not run.

==================  ============  ============  ============  ==============  ==============
Figure              top, 13ce72c  top, c3d53ed  top, d81b894  slice, c448bd2  slice, d81b894
==================  ============  ============  ============  ==============  ==============
Mutants, all        27 of 30      29 of 30      29 of 30      30 of 30        30 of 30
Mutants, control    19 of 20      18 of 20      19 of 20      20 of 20        20 of 20
Lines               99.6%         99.6%         99.6%         100%            100%
Branches            98.2%         98.2%         98.2%         98.4%           98.6%
==================  ============  ============  ============  ==============  ==============

The bars are 26 of 30 and 14 of 20 caught and 90% of lines and branches. The runs on 13ce72c and c448bd2 had the RTL
of 2abfb3c, the others that of 9b4a17c. The slice's bench takes 9.1 s of simulation there, with the top's twelve runs
and the slice's own run. Two further mutants of each top run were proved equivalent and replaced, three at the
slice.

Each survivor was read, and those that change what a port shows got a test:

* Survivor 5 on 13ce72c held a staging slot's free flag at 0 in the lowest-free-slot search, so slot 0 was never
  taken while another slot was free. The checker now requires tag 0 whenever a slice's requested quads have all been
  delivered (fault case ``slot_zero_never_free``), and the mutant is caught on c3d53ed.
* Survivor 99 on c3d53ed is in the completion buffer: the part read as full whenever one place was taken and the
  write pointer stood below it, which only delays increments. The partial-burst step of the ``scoreboard`` run now
  requires a stream without a pause while 5 completions are buffered, in every place of the part (fault case
  ``buffer_full_early``). It is caught on d81b894.
* Survivor 24 clears bit 1 of a count in the zero test. Counts are 0 or 1 in operation, as the specification and
  both models state, so no port shows it.
* Survivor 101 loads the slice's end-of-bin parity register in every cycle instead of only when a token passes. The
  top reads that register only with ``pack_eob``, in whose cycle both versions hold the token's parity, so no port of
  the top shows it.
* Survivor 30 on 13ce72c, in the packer's second pick, was not drawn again after the RTL changed and was not given a
  test.

The slice's earlier survivor (the dispatch's head-valid flag held at 1 in the read of the next candidate) no longer
exists in this form: C2 moved that read into ``head_request``. Holding ``head_valid`` at 1 there makes the slice read
the stale head word of an empty queue, which now takes the bank's port from a buffered decrement, and the
``scoreboard`` run catches it through the latency assertion (fault case ``head_read_without_quad``). No formal proof was
committed, because the mutant it covered is gone.

What was not run
----------------

Gate-level simulation, the protocol models (``make model``) and every layout and timing check were not run for this
record. The fault cases and the sustained checks were run in the four-state simulator only, on c3d53ed and d81b894. The
horizontal primitive is sent row by row in x order, and no other order of its quads was tried.
