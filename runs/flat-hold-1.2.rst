flat-hold-1.2: flat hold at the lane port, releases 1.0 and 1.1
==================================================================

Flat timing gives the block's hold at FF in the functional mode as +3.6 ps in release 1.1 and +10.0 ps in release
1.0. In 1.1 the worst path is the output ``lane_data[154]``, launched by ``u_lane.head[222]``. This record splits that
margin into the clock spread, on-chip variation and the data path, and compares the same figures on the 1.0 build.

How the check judges an output
------------------------------

The functional constraints give every lane output a minimum delay of 0 from ``at_mean_arrival clk``. The flat check
reads the constraints with the whole block linked and ``::clock_tree_built`` set, and adds nothing of its own to the
port delays. The helper therefore names, as the reference pin of every port delay, the rising-edge register whose
clock arrival (midway between early and late, read before the constraints' derates) is nearest the mean over all
49,398 core registers. Macros and clock gates are left out. Because 43,544 of those registers are in the slices, the
reference is a slice register. The hold requirement at a lane output is then the late, derated clock arrival of that
register plus the 8 ps hold uncertainty, less the common-path credit.

Earlier records describe the reference as the block's latest register clock. That is not what the check does. In 1.1
the reference is ``u_slice4/u_queue.entries_q[29][17]``, whose midway arrival of 261.0 ps equals the mean. The
281.4 ps in the path report is its late arrival with the 1.05 derate. The latest register arrives at 279.0 ps
(midway, in ``u_slice1``).

The top's own sign-off reads the same constraints without the slices' registers, so there the reference is a top
register nearest the top's mean (``u_lane.entry[2][33]`` at FF, ``u_lane.head[413]`` at SS). Against that reference
the same port meets hold by +40.8 ps in the 1.1 sign-off run (``build/signoff/pwp_top/timing/func/FF/sta.tsv``)::

    slack   min   output hold   1   0.040784   lane_data[154]   u_lane.head[222]$_DFFE_PP_/QN

Cause
-----

In 1.1 the path has 56.8 ps of data path without the derates. Of this, the launch register's clock to output is 31.2
ps, the inverter 7.5 ps and the port buffer with its wire 18.1 ps. The hold uncertainty takes 8.0 ps. The launch
register's clock arrives 10.9 ps (midway) before the reference's. The timer's early and late delays differ even with
the derates at 1.0, because the library's pin capacitances are given as ranges (a BUFx12f input is 2.18 to 2.71 fF).
That spread costs 12.7 ps, less 2.2 ps of common-path credit. The 0.95 and 1.05 derates cost 23.8 ps net. That leaves
+3.6 ps::

    56.8 - 8.0 - 10.9 - 12.7 + 2.2 - 23.8 = 3.6 ps

On-chip variation. The derates take 12.2 ps from the launch clock's insertion delay (244.4 ps without the derates, 232.1
ps early) and add 13.4 ps to the reference clock's (268.0 ps without the derates, 281.4 ps late). They also take 2.8 ps
from the data path. The launch and reference clock paths share only ``clk`` to ``clkbuf_1_0_0_clk`` (about 46 ps), so
the common-path credit is 6.8 ps, of which 4.7 ps comes from the derates. Without the derates the port meets hold by
+27.3 ps.

Spread at FF. The launch register sits behind the top's clock gate ``clockgate$_4``. That gate taps the tree at
``clkbuf_leaf_12_clk`` (194.2 ps without the derates), adds 16.6 ps, and feeds two more buffers to its 83 registers.
Those registers arrive at 248.3 to 251.5 ps (mean 250.2 ps, midway). The 580 ``u_lane.head`` registers and
``u_lane.head_valid`` arrive at 248.3 to 258.9 ps (mean 254.3 ps). The slices' 43,544 registers arrive at 248.3 to 279.0
ps (mean 261.7 ps). The gated lane branch is therefore 11.5 ps ahead of the slices' mean and 10.9 ps ahead of the
reference register. The flat core skew at FF is 31.6 ps against the limit of 100 ps.

Change from 1.0. The 1.0 build's worst flat hold path (+10.0 ps) is a scan hop inside the top,
``u_lane.entry[5][278]`` to ``u_axil.axil_rdata[10]`` SI. Its worst output is ``lane_quad1[7]`` from
``u_lane.head[42]``, at +10.6 ps. From that output to 1.1's worst, the margin falls by 7.0 ps:

- The data path is 9.3 ps shorter without the derates. Of this, 8.5 ps is the launch register's clock to output. In 1.1
  synthesis gives 578 of the 580 ``u_lane.head`` scan flops LVT cells and 2 SLVT, where 1.0 had all 580 RVT.
- The spread between launch and reference shrinks by 10.6 ps (21.5 to 10.9 ps, midway). The top's registers now arrive
  5.6 ps ahead of the block's mean, against 17.2 ps in 1.0.
- The longer insertion delay behind the gate, and a common point higher in the tree (``clkbuf_1_0_0_clk`` against
  ``clkbuf_3_0_0_clk``, because the reference moved from ``u_slice1`` to ``u_slice4``), cost 3.5 ps of
  capacitance-range spread and 4.8 ps more net derate. Of those 4.8 ps, 3.6 ps is lost common-path credit.

Over all 512 ``lane_data`` ports the mean flat hold slack falls from 34.2 to 14.7 ps. The launch clock arrives 20.6 ps
later and the requirement 16.9 ps later, which gains 3.7 ps. The clock to output loses 8.0 ps. The logic and wire to
the pin lose 15.2 ps, because in 1.1 the port buffers sit at their pins (a median of 2.4 um away, against 52.8 um in
1.0). This placement change does not enter the comparison of the two worst ports above, because 1.0's worst port
already had its buffer at the pin.

Verdict. This is not a defect of the clock tree or of the hold repair. The tree puts the gated lane branch closer
to the block's mean than 1.0's ungated lane registers were. The top's hold repair times the port against the top's own
reference and finds +40.8 ps, well above its 10 ps margin, so it has nothing to repair. No repair left the port at its
margin. The figure follows from the constraints and the design. The output's minimum delay of 0 counts from a slice
register at the block's mean, and the lane registers behind the top's gates launch 10.9 ps before it. The derates
take 23.8 ps over 244 ps of launch clock, 268 ps of reference clock and 57 ps of data path. The head registers' LVT
cells and the port buffers at the pins leave less data path to absorb them. No change to the flow is proposed.

Figures
-------

The 1.0 figures come from the r10 rebuild of commit 6113ce9, timed with its own functional constraints. The 1.1
figures come from the release 1.1 build of 774e7b5. Both use the sign-off netlists and parasitics of the three
levels, in the functional mode at FF, with the flat check's own session. For the worst output this probe gives the same
+3.6 ps as that build's ``build/checks/flat/timing.rpt``. The 1.0 session repeats the recorded +10.0 ps::

    flat timing: setup WNS 280.5 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps    (1.0)
    flat timing: setup WNS 290.0 ps, TNS 0.0 ps; hold WNS 3.6 ps, TNS 0.0 ps     (1.1)

Times are in ps. "Midway" is the mean of early and late without the derates, as the check's clock arrival list
gives it.

===============================================  ==============================  ==============================
Figure                                           release 1.0 (r10)               release 1.1 (release build)
===============================================  ==============================  ==============================
Flat hold WNS, ``func`` at FF                    +10.0 (scan hop in the top)     +3.6 (``lane_data[154]``)
Worst output port and launch register            ``lane_quad1[7]``, head[42]     ``lane_data[154]``, head[222]
Its flat hold slack                              +10.6                           +3.6
Same port without the 0.95/1.05 derates          +29.5                           +27.3
Reference register                               u_slice1 entries_q[9][23]       u_slice4 entries_q[29][17]
Launch clock, without derates / early            223.5 / 212.3                   244.4 / 232.1
Reference clock, without derates / late          255.6 / 268.4                   268.0 / 281.4
Derate on launch insertion                       11.2                            12.2
Derate on reference insertion                    12.8                            13.4
Derate on data path                              3.3                             2.8
Common point, common-path credit                 clkbuf_3_0_0_clk, 11.9          clkbuf_1_0_0_clk, 6.8
Net cost of the derates                          18.9                            23.8
Capacitance-range spread, less its credit        10.6, credit 3.6                12.7, credit 2.2
Data path without derates (clock to output)      66.1 (39.6, RVT)                56.8 (31.2, LVT)
Launch and reference, midway                     228.0 and 249.5                 250.0 and 261.0
Lane head registers, midway                      226.7 to 246.9, mean 231.1      248.3 to 258.9, mean 254.3
Launch gate's branch, midway                     no gate                         248.3 to 251.5, mean 250.2
Slices' registers, midway                        236.4 to 269.0, mean 251.8      248.3 to 279.0, mean 261.7
Top's registers, midway                          225.8 to 253.5, mean 232.3      247.5 to 271.3, mean 255.4
Block mean (49,398 registers)                    249.5                           261.0
Output ports under 10 / 20 ps, of 796            0 / 126                         141 / 503
Median output port hold slack                    37.6                            15.2
``lane_data`` ports: mean slack                  34.2                            14.7
``lane_data`` port buffers from their pins       median 52.8 um                  median 2.4 um
===============================================  ==============================  ==============================

The probe is ``checks/flat_hold_probe.tcl``, run by ``make flat-hold-probe`` (``tools/checks.mk``). It writes the
figures to ``probe.txt``, both expanded path reports to ``probe.rpt``, every output port's slack to
``probe_ports.txt`` and every register's clock arrival to ``probe_arrivals.txt``. On the 1.1 build::

    make flat-hold-probe THREADS=4 FLAT_PROBE_DIR=/var/cache/pwp/g2/flat-hold-1.1 \
      FLAT_SIGNOFF_TOP=$B/signoff/pwp_top FLAT_SIGNOFF_SLICE=$B/signoff/pwp_slice \
      FLAT_SIGNOFF_EAST_SLICE=$B/signoff/pwp_slice_east FLAT_PROBE_SDC=$SRC/constraints/pwp_top_func.sdc

Here ``$B`` and ``$SRC`` are that build's folder and checkout. On the 1.0 build the same command names the r10 folders
and sets ``FLAT_TOP_SPEF_FF``, ``FLAT_SLICE_SPEF_FF`` and ``FLAT_EAST_SLICE_SPEF_FF`` to each level's
``parasitics/SS.spef``, because that build's sign-off runs extracted the parasitics once. The 1.1 runs wrote the same
file for every corner, and their ``FF.spef`` and ``SS.spef`` are identical. ``FLAT_PROBE_PORT=lane_data[154]`` on the
1.0 build gives that port +38.8 ps, with 25.9 ps of wire from its buffer to the pin.

What was not checked
--------------------

- Why synthesis gives the 1.1 ``u_lane.head`` registers LVT cells was not traced.
- Why the 1.1 placement puts the lane port buffers at their pins was not traced.
- Only the functional mode at FF was probed. The shift mode gives the same +3.6 ps in the flat check, and was not split.
- The 1.0 top sign-off's reference and its hold at the lane ports were not read, because the r10 build keeps no
  sign-off timing reports. The +40.8 ps at the top level is a 1.1 figure only.
- After routing, the top's registers are 6.4 ps (1.1) and 19.5 ps (1.0) ahead of the slices' mean at FF. The clock
  tree stage estimated -0.5 and -6.0 ps (``cts.log``). Why the routed tree ends earlier than that estimate was not
  traced.
- The capacitance-range spread is the timer's own early and late delay calculation. It was read from the reports and
  not checked against another timer.
