signoff-slice-02: whole sign-off of the routed slice
====================================================

The slice of c903903, with padding before every legalization, non-leaf clock nets held on M4 and M5 and its pins
spread along its edges, passed 25 checks and failed three::

    FAIL  sdc          18 of 20 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: [0, 0] ns against the mean clock
            arrival at SS (max above 0)
    FAIL  mutants      24 of 30 caught (3 others proved equivalent)
    ERROR record       runs/signoff.csv has no row for pwp_slice

=====================  ==================  ==================
Figure                 signoff-slice-01    signoff-slice-02
=====================  ==================  ==================
Setup slack, SS        +63.3 ps            +64.7 ps
Hold slack, FF         +10.6 ps            +11.5 ps
Clock skew             33.1 ps             27.3 ps
Port register skew     25.8 ps             18.0 ps
Utilization            50.85%              51.23%
IR drop                0.87%               0.87%
Power                  41.2 mW             41.2 mW
Gate-level runs        0 of 20             22 of 22
=====================  ==================  ==================

The scan chain ends had a zero budget in functional mode, which the check refuses; 35a344c gives them 100 ps. The
slice's mutants are drawn in its own modules and applied to ``dut.u_slice0``, while the fill run's queue-wrap and
staging cases go through slices 6, 1 and 3, so survivors on the queue wrap and the response tag compare remain for
slice 0. Both are listed in the pending file.
