Function-mutants: better tests for the surviving mutants
=========================================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level,
and runs the level's benches against each one. The eastern slice level names its registers through ``u_slice``, so
its draw differs from the northern level's. signoff-east-02 left five of its mutants alive (3 and 16 of the general
draw, 95, 100 and 106 of the control draw), and the top has kept two since function-c2 (24 and 101). This record
covers the bench steps added for them and the mutant runs that followed.

Every run below is ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out build/so/NAME
-j 4``. The final runs were made on 286c771, which holds the RTL of d81b894 unchanged.

Causes and fixes
----------------

The eastern design description listed eleven bench runs. It lacked the ``scoreboard`` run, which the northern slice
and the top have had since the scoreboard change, so no completion burst ran against the eastern draw. The eastern
sign-off configuration also lacked the slice port testbench that the northern level runs as a second bench. Both are
now as at the northern level (286c771). The port testbench takes the slice's module from ``SLICE_MODULE``.

Three bench steps were added, each with fault cases in ``tests/cases/check_faults.tsv`` that ``make
check-fault-NAME`` shows caught:

* The ``bins`` run stalls the lane port while every slice takes 56 quads of one bin, its end-of-bin token and 8
  quads of the next bin. Nearly every staging slot then holds a ready quad that is not read. Each token must still
  pass, so all 64 requests of every slice must leave within 800 cycles. Once the lane port moves, any 4 consecutive
  beats after the first 8 must hold exactly one quad of each slice, as the round robin over 8 ready slices gives
  (fault cases ``token_waits_for_read``, ``slot_waits_for_read`` and ``pointer_past_first_pick``).
* The ``count_error`` run sends two completions of zero counts to one word in consecutive cycles, on every count of
  one word of each bank. The second decrement takes the first one's counts through the same-word bypass. Both must
  leave the counts at 0, so 64 quads on those pixels must then be delivered (fault case
  ``double_underflow_bypass``).
* The ``scoreboard`` run repeats the completion burst of each slice with a stream of both banks in turn, so a quad
  of the full bank can reach the queue head just as a quad of the other bank commits. The burst's first batch covers
  fields 0 and 1 of its words and the stream fields 2 and 3 of other words. An increment that lands on the word of a
  buffered decrement then finds zero counts and is lost, and the first batch's words, sent again, no longer pass
  (fault case ``grant_by_checked_bank``).

The first version of the stalled-lane step held 40 quads per slice, so slots above about 47 stayed free and
survivor 3, which loses the ready flag of slot 50 alone, still passed. The first version of the two-bank burst let the
misplaced increment meet counts of 1, which only stalled the quad until its next check, and survivor 100 passed.
Its fault case was then caught only because an unloaded register went unknown in the four-state simulator. The
case now keeps the checked quad's own bank as the mutant does, and is caught by the first batch's second pass.
All 21 bench fault cases of the file were run on f12b62e, whose testbench 286c771 keeps, and every one was caught.

Results
-------

The eastern run on 286c771::

    PASS  bench        15 of 15 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 381 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 15 15 15

   * - Figure
     - Eastern, signoff-east-02 (2c4fa57)
     - Eastern, 764a70d
     - Eastern, 286c771
     - Top, function-c2 (d81b894)
     - Top, 286c771
   * - Mutants, all (bar 26 of 30)
     - 28 of 30
     - 29 of 30
     - 30 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control (bar 14 of 20)
     - 17 of 20
     - 18 of 20
     - 20 of 20
     - 19 of 20
     - 19 of 20
   * - Lines, branches (bar 90%)
     - 100%, 98.5%
     - 100%, 98.6%
     - 100%, 98.6%
     - 99.6%, 98.2%
     - 99.6%, 98.2%
   * - Simulation time of all runs
     - --
     - 7.2 s
     - 6.7 s
     - 6.5 s
     - 7.4 s

The run on 764a70d had the first versions of the steps and the eastern description without the ``scoreboard`` run.
In it, 16 and 106 were caught in the ``count_error`` run, and 3, 95 and 100 survived. signoff-east-02 ran on the
RTL of 2c4fa57, before the completion buffer's places were decoded one by one, with the same draw numbers. Its logs
were not kept, so why 106 (the scoreboard clear's write enable inverted) escaped there was not traced. It fails now
at cycle 231 of the ``count_error`` run, where the first quads after the power-up clear wait on counts that the clear
left.

The northern slice on 286c771 caught 30 of 30 and 20 of 20 with 100% of lines and 98.6% of branches, as on d81b894
in function-c2, so nothing regressed. Its own bench alone catches 29 of 30. The port testbench catches the other
(``active`` held at 1 in the completion push, which takes a completion during the scoreboard clear). Its runs took
5.7 s of simulation.

Survivors
---------

Eastern mutant 95 holds the staging read-pending flag at 1, so ``pack_rsp_valid`` stays high. Only the port
testbench catches it (``pack_rsp_valid with no pack_req 3 cycles before``), and that bench does not count at a
release, where the eastern control draw stands at 19 of 20. At the top's ports the mutant cannot be seen: the packer
takes a slice's response exactly 3 cycles after its own request and reads ``pack_rsp_valid`` only in an assertion,
and the quad word and colors in that cycle are the ones the unmutated slice returns.

Both survivors at the top are equivalent at its ports:

* 24 holds bit 1 of count 12 of one scoreboard word at 0 in the zero test. An increment commits only on zero counts
  and writes 1, a decrement writes the count less one or 0, the clear writes 0, and no quad is taken before the
  clear ends. Every count in the macro and in the bypass register is therefore 0 or 1, so bit 1 is never set. The
  proof cannot show this because it cuts out the macro and leaves its read data free.
* 101 loads the slice's end-of-bin parity register in every cycle instead of only when a token passes. The top
  delays ``pack_eob_parity`` beside ``pack_eob`` and uses it only ANDed with that pulse, and in the pulse's cycle both
  versions hold the parity of the token. The specification defines the parity only with the pulse.

Survivor 30 of function-c2's first top run (the packer's second pick) is not in the present draw, in which number 30
is a completion buffer address bit and is caught. The round-robin check of the ``bins`` run stands for it, and its
fault case ``pointer_past_first_pick`` (the pointer set past the first pick instead of the second) is caught.

What was not run
----------------

Gate-level simulation, the protocol models and every layout and timing check were not run for this record. The
fault cases ran in the four-state simulator only, and the layout fault cases of the same file were not run. The
stalled-lane step covers the ready flags of about slots 0 to 53. Slots 54 to 63 hold the next bin's quads there, and
a lost ready flag on one of them is not checked.
