slice-02: queue depth from the first synthesis
==============================================

The first synthesis of the slice (slice-01, queue depth 32) gave 11,663 cells, against the 22,000 that the
specification plans for a slice. The queue depth is the only size parameter, and its accepted range ends at 48, so
slice-02 synthesized the slice at depth 48.

=================  =========  ==========
Queue depth        32         48
=================  =========  ==========
Cells              11,663     13,140
Flops              4,732      5,275
SLVT share         3.0%       2.8%
Placed slack, SS   +72 ps     met
=================  =========  ==========

Depth 48 comes nearest the plan and stays there. The slice is about 13,100 cells, not 22,000, and the top's own logic
synthesizes to about 21,200 cells, not 15,000, because its lane queue and the 8-to-2 color select hold about 5,800
cells between them. The corrected planned size of the whole block is therefore about 126,000 cells as synthesized,
before buffers, against the 191,000 of the statement of work. The design was not padded to reach the plan.
