signoff-slice-06: the rebuilt slice with its port bench
=======================================================

The slice was rebuilt from a clean build folder on 2d08d58 (run slice-05). Its sign-off on that tree
(signoff-slice-05) gave SIGNOFF PASS with exactly the figures of signoff-slice-04, so the flow repeats at a fixed
thread count. signoff-slice-06 ran the same layout on 86ecdfd, which adds a second bench at the slice's own pins::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS pwp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ==================  ==================
Figure                 signoff-slice-04    signoff-slice-06
=====================  ==================  ==================
Setup slack, SS        +71.9 ps            +71.9 ps
Hold slack, FF         +12.5 ps            +12.5 ps
Shift setup, SS        --                  +8.21 ns
Clock skew             26.3 ps             26.3 ps
IR drop                0.87%               0.87%
Mutants caught         28 of 30, 20 of 20  29 of 30, 20 of 20
=====================  ==================  ==================

The new bench (``pwp_slice_tb``, one run ``+test=ports``) drives the slice alone and holds it to the port rules of
the interface specification. It catches the mutant that sets the staging's read-pending flag in reset, which sends
one pack response that no request asked for in the first cycle of the scoreboard clear. The top's packer reads
``pack_rsp_valid`` only in an assertion, so the top's bench could not see it. The slots sequence moved into the
``fill`` run, so the bench keeps twelve runs, and every one of its checks stayed in.

The remaining survivor holds the dispatch's ``head_valid`` at 1 in ``advance ? head_valid : check_valid_q``. With
the queue empty it only starts an extra scoreboard read of the stale head word. The queue pop, the check register
and the credit count are unchanged, and the read's result is never used: a commit and a pack block both need a held
quad, which is absent, and the read writes nothing back, so the same-word bypass never takes its data. A completion
in the same bank either shares the read at the same address or goes first. The memory contents and every output of
the slice therefore stay the same, and no test at the pins can catch this mutant. A formal equivalence run of
dispatch and scoreboard with the memories cut out proved the two versions equal, with a cover showing that the extra
read does happen; that run was made outside the repository and is not one of the project's checks, so the argument
above is what the repository holds.
