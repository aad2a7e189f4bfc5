function-top-01 and -02: coverage and mutants
=============================================

function-top-01 ran lock, design, bench, coverage and mutants at the top, on the RTL of 23ac166 with the bench of
3860ec9. Coverage reached 100% of lines and 98.2% of branches, and mutants fell short::

    FAIL  mutants      1 of 2 items passed, 1380 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)

Of the seven survivors, three changed port behaviour that the specification defines: the divider's closed cycle at
the start of a joint reset, a queue that wraps at its credit limit, and a slice whose staging slots are all in use.
The bench gained a check of the divider's phase after a joint reset, a case with the idle timeout off that must
issue no early warp, and a fill run (ddc62af). function-top-02, on the same RTL and draw, caught 26 of 30 and 20 of
20. The four left change no port behaviour that the specification defines: an AXI read response while no response
is valid, an unreset completion pulse in the first cycle of a slice reset that the top's capture register drops, bit
1 of a count that never exceeds 1, and one extra pack response during the clear that the packer never asked for.
