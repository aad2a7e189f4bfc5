signoff-top-05: the second review's cases on the bench
=======================================================

A second review of the plan raised four cases: bin N+2 read behind an unretired bin N, warps left in the shader
after a core reset, ``clk_axil_out`` at the core rate during a joint reset, and an asynchronous reset assertion
reaching live flops. Each is a case of an earlier finding (R9 to R12), whose fix was already in the specification,
so no RTL was changed. The testbench got a directed step for each (7c88a40), and ``tests/cases/check_faults.tsv`` a
damaged copy of the design or testbench for each that the step must catch (b9beb3b). Flat timing now also times the
three reset synchronizers' outputs as ordinary paths (bf4fa7a).

Figures printed by the directed steps in the simulator on 31b003b:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Bin N+2 (``test=bins``)
     - bin N's last completion in cycle 647, bin N+2's quad accepted in 652 and requested in 658
   * - ``clk_axil_out`` over four joint resets (``test=reset_joint``)
     - shortest period 2.352 ns, shortest high 0.588 ns, shortest low 1.764 ns
   * - Core reset with 17 quads queued in the shader (``test=reset_core``)
     - no completion of old work after the reset, B carries A's write, ERROR 0, QUAD_COUNT 2
   * - Resets 10 ps before an edge (``test=reset_core``, ``test=reset_axi``)
     - no output change before the next edge, drops in cycle e+1 and ``clk_axil`` cycle a+1

The fault cases, run with ``make check-fault-NAME``:

.. code-block:: text

   fault bin_after_next_accepted: caught, exit 1: rast_ready 1 in cycle 289, 1 cycles after bin N+1's marker, while bin N waits for its last completion
   fault shader_keeps_writes: caught, exit 1: completion of slice 0 quad 401 in cycle 480 after the core reset, for work delivered before it
   fault divider_open_in_joint_reset: caught, exit 1: joint reset, divider phase 0: clk_axil_out period of 1.176 ns, shorter than two core periods
   fault reset_asserts_at_once: caught, exit 1: outputs changed between the assertion of rst_n, 0.010 ns before an edge, and the next clk edge: rast_ready 1 to 0
   fault reset_path_untimed: caught, exit 1: flat timing: no timed path from u_reset_sync_core

Both levels went through the whole sign-off again on 31b003b, on the same layouts (slice-05, top-16 with its hold
ECO), with ``--record``:

.. code-block:: text

   SIGNOFF PASS pwp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwp_top (not signed off): 24 passed; open: routing, ir, drc, lvs, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-top-04, signoff-slice-06
     - signoff-top-05, signoff-slice-07
   * - Top setup at SS, hold at FF
     - +45.1 ps, +10.7 ps
     - +45.1 ps, +10.7 ps
   * - Top mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Slice mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Top coverage, lines and branches
     - pass
     - 99.6%, 98.1%
   * - Top routing markers, LVS shorts
     - 36,514, 473
     - 36,514, 473

The new steps did not move the mutant scores: the top's four survivors (18, 22, 26 and 30) are those that
signoff-top-02 traced as equivalent at the top's ports. Local CI on 31b003b in a clean clone passed (ci-04, 32 min at
3 threads).

The project's checks (checks-04) pass but for the narrow primitive's sustained rate, which reads 1160 quads per 1000
cycles against 1980. That miss is the listed review finding I1. The pending row had said 1136, a figure from an
earlier bench; the check gives 1160 on db78f87 too.

Two observations were left unexplained. Under the ``reset_asserts_at_once`` edit, an older check also reports
``clk_axil_out`` rising 128 times in 128 core cycles of a core reset; that happens only on the damaged copy. And the
design counts in QUAD_COUNT a transfer of cycle e-1 that the checker no longer counts once the reset is sampled, which
the new step allows for; the quad is discarded by the reset either way.
