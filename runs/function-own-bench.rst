Function-own-bench: the own bench's gaps after release 1.1
==========================================================

At a release the mutant bars count the project's own bench alone (``pwp_tb``), not the slices' port testbench.
In the release 1.1 runs the own bench let through northern 4 (``active`` held at 1 in the completion push) and eastern
96 (the staging read-pending flag held at 1), which only the port testbench caught. Six more survivors sit on the
register-file port gates and were argued from the RTL alone in ``runs/power-1.1.rst``: northern 11 and 30, eastern 8, 9
and 95, and top 12. This record covers the checks added for them and the runs that measured the result.

Every run below is ``signoff run signoff/LEVEL.toml -D build=BUILD --only bench,coverage,mutants -j N --out
build/so-NAME`` on ec94965, with BUILD the release 1.1 build folder, because the slice configurations include a
file of the power-grid stage from it. The command refuses ``--release`` together with ``--only``, so the runs count the port
testbench too. Sign-off's notes give the own bench's share, and ``mutants.csv`` names an own-bench run for every
caught mutant. The draws are those of release 1.1 at every level.

Causes and fixes
----------------

* Northern 4 takes a completion while the slice is clearing its scoreboard. The top's bench never sent one then,
  because its bank model is reset with ``rst_n``. The interface specification (section Requests that meet) drops
  every completion that reaches the pins during the clear. The ``count_error`` run now sends one completion to one
  word of each bank of every slice at cycles r, r+18, r+36 and r+54 after a core reset, and ERROR must read 0 after
  the clear. The mutant's buffered decrement meets a zero count and ERROR reads 0xff (fault case
  ``completion_in_clear``).
* Eastern 96 raises the slice's ``pack_rsp_valid`` in every cycle. The packer samples the response pins only in the
  cycle that it expects, so the top's ports show nothing. The packer already asserted that each of its requests gets
  a response three cycles later. It now also asserts the converse (``response_follows_request``), so a response
  without a request fails every run (fault case ``response_without_request``). A check from the bench would have to
  name a pin inside ``dut``, which sign-off's bench rules forbid and which the netlists of its gate-level runs do not
  keep.
* The gate survivors 30, 8, 95 and 12 open a scoreboard gate in cycles in which the table Port gate enables of the
  specification (section Register-file port clocks) keeps it shut. The macro model now counts the clock edges at its
  read and write pins. After every run's drain the final register reads see an idle core, in which no row of that
  table opens a gate, and no macro may see an edge (fault cases ``scoreboard_write_gate_open``,
  ``scoreboard_read_gate_on_head_bank``, ``check_read_without_request`` and ``write_gate_test_pin_high``). In cycles
  r+8 to r+55 of the clear in ``count_error``, the macros must see exactly 768 write edges, the 16 scoreboard write
  gates in 48 cycles, and no read edge (fault cases ``clear_read_gate_open`` and ``staging_write_gate_in_clear``).
  The edge counts are read without waiting for a clock phase, so the workload run prints exactly its released log.

The bench's fault runs had judged a run by ``BENCH PASS`` alone. A failed RTL assertion does not change that line, so
``response_without_request`` first showed as passing. The fault run now also needs the simulator's exit status of 0.
``make check-fault-NAME`` catches all eight new cases, and the twelve runs pass on the clean RTL.

Results
-------

======================================  ===============  ===============  ===============
Own bench                               Northern         Eastern          Top
======================================  ===============  ===============  ===============
Mutants, all / control, release 1.1     27/30, 20/20     28/30, 18/20     28/30, 19/20
Mutants, all / control, now             29/30, 20/20     29/30, 20/20     29/30, 19/20
Lines / branches, release 1.1           100% / 98.6%     100% / 98.6%     99.6% / 98.2%
Lines / branches, now                   100% / 98.6%     100% / 98.6%     99.6% / 98.2%
Bench runs together, release 1.1        10.5 s           14.1 s           11.9 s
Bench runs together, now                12.3 s           14.2 s           12.6 s
======================================  ===============  ===============  ===============

::

    so-slice   PASS  mutants  note: all: 96.7% by the design's own bench alone, which is what binds at a release
                              note: control: 100.0% by the design's own bench alone, which is what binds at a release
    so-east    PASS  mutants  note: all: 96.7% by the design's own bench alone, which is what binds at a release
                              note: control: 100.0% by the design's own bench alone, which is what binds at a release
    so-top     PASS  mutants  note: survivor 24 (all) ... note: survivor 101 (control)

Northern 4 and 30 and eastern 8, 95 and 96 are caught in ``count_error``, top 12 in ``axi``.

Open
----

Northern 11 and eastern 9 hold a port gate's test pin at 0. The specification states that ``scan_en`` opens every
port gate (section Scan and test), but the own bench runs in functional mode, and sign-off runs the same bench on the
netlists, where a high ``scan_en`` would shift every scan flop. Their argument in ``runs/power-1.1.rst`` stands. Top
24 and 101 keep theirs in ``runs/function-mutants.rst``. The runs counted the port testbench beside the own bench,
so the release bars themselves were not applied.

The new bench also passes sign-off's gate-level runs of the northern slice on the release 1.1 netlists (``--only
gatesim -j 4 --out build/so-slice-gatesim``, 24 of 24 items, every run ``BENCH PASS`` from three random starts and
from all ones), and the design check of the northern slice and the top and the macro check of the northern slice
pass with the counting model. The gate-level runs of the eastern slice and the top were not made here. The release
run release-1.2 made them with this bench, at all three levels, and each passed 24 of 24 items
(``runs/release-1.2.rst``).
