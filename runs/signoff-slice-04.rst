signoff-slice-04: the slice signed off
======================================

The slice of 6096f0d, the same layout and RTL as signoff-slice-03, ran the whole sign-off with ``--record`` once the
stale rows had left the pending file. Every check passed or had nothing to judge::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    SIGNOFF PASS pwp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ==================
Figure                 signoff-slice-04
=====================  ==================
Setup slack, SS        +71.9 ps
Hold slack, FF         +12.5 ps
Clock skew             26.3 ps
Port register skew     7.7 ps
Utilization            51.09%
IR drop                0.87%
Power                  41.3 mW
Router violations      0
Lines, branches        100%, 98.2%
Mutants caught         28 of 30, 20 of 20
=====================  ==================

Two mutants survive. One makes the dispatch read the scoreboard for an empty queue head, which costs a bank read
and no count. The other sets the staging's read-pending flag in reset, which sends one pack response that no request
asked for in the first cycle after reset. Neither is caught yet, and both stand as open items for a better test.

The die-area goal of the frozen outline was added to the configuration after this run, and the run's die area of
9 275.21 um\ :sup:`2` meets it.
