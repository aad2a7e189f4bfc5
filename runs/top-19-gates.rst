top-19: clock gates at the top
==============================

Release 1.0 synthesized the top with one clock gate, the divider's, which the source instantiates. The synthesis log
of that build reported that no enable could be taken for a clock gate at the top, and a recirculation multiplexer
(AO32) stood on every register with an enable, 5,123 of them in the routed netlist, the last cell of the top's worst
setup path (``u_packer.beat_data0[17]``, +14.7 ps at SS) among them. The slices, built by the same synthesis, get
their gates.

Cause
-----

Synthesis keeps the multiplexer of any enable that lies on a path for which the constraints make an exception. The
functional constraints bounded the raw resets with
``set_max_delay 1176 -from [get_ports {rst_n rst_axil_n}] -to [all_registers -data_pins]``, so every register's data
pin ended an excepted path, and with it every enable. With ``test_mode`` held low the raw resets reach only the first
stage of their three synchronizers (``u_reset_sync_*.stage[0]``); the test bypass is a cell of its own whose select
the case analysis holds off.

Fix
---

The bound now ends at the first stages' data pins alone (4e6eaca). The hold false path from the reset ports stays on
every path from them (4f0dcb1): in sign-off's functional mode that is the same three endpoints, and the layout flow,
which frees the test controls in its functional scene, otherwise buffered the test bypass for a hold that no mode
has (SS hold after the tree -197.6 ps at ``axil_rvalid``, +33.8 ps with the broad false path, on the same netlist).
A synthesis run with the hold false path narrowed too gave the same netlist byte for byte, so the hold exception
played no part in the missing gates.

Synthesis then gave 734 gates for 4,381 bits (run top-19a). The tree builder buffers each gate's branch, and the top
holds every clock net above the leaf level to M6 and M7, where the arm buses run: 894 such nets against 79 in
release 1.0. Detailed routing of top-19a stopped after 976 s with 3,427 violations (549 shorts on M6, 342 cut spacing
on V6, 236 shorts on M7), 3,363 of them in the two arm mouths, on data and bus-repeater nets. With at most 96 bits
behind a gate (1265c26) synthesis gives 54 gates for the same bits, 183 nets stay above the leaf level, and run
top-19b routed with no violation in 48 s. The register sets and their enables are the same in both runs.
``signoff run --early`` passes on the synthesized netlist of each (lock, sdc, constrained and exceptions in both
modes; 6 excepted endpoints, the three first stages in each mode).

The placement stage puts every inferred gate's test pin on ``scan_en`` in place of the tie that synthesis gives it
(cd6ffb4)::

    scan: 54 clock gates on scan_en, 1 kept: u_clock_divider.u_gate.u_cell (test_mode)

The divider's gate keeps ``test_mode``, which holds it open in shift and capture alike. ``make check-scan-shift``
passes every bit of the top's 36 chains. On a copy of the routed netlist with the test pin of ``clockgate$_5`` tied
low it fails, with every bit of chain 33 unknown.

Which registers have gates
--------------------------

==========================  =========  ==============================================================
Unit                        Gated      Not gated
==========================  =========  ==============================================================
lane stage                  4,060      13 bits of pointers and state
packer                      289        598, of which 542 have no enable as synthesis reads the source
AXI slave                   32         36 state and configuration bits with an enable
capture                     0          73, none with an enable
status                      0          74 counters, none with an enable
distributor, input, credits 0          741, of which 86 have an enable
==========================  =========  ==============================================================

The synthesis log counts 54 gates for 4,381 bits, none of them keeping a multiplexer. Of the 185 bits whose enable
found no gate it names 65 as small sets, and it reports no late or untimed enable. The other 120 (the input stage's
quad registers, the packer's idle counters and masks, the AXI slave's state) were not traced further. The capture and
status registers have no enable in the source, so they cannot get a gate without an RTL change.

Results
-------

Run top-19b is commit 1265c26 with the slices of the release-1.0 rebuild. Its sign-off figures come from
``signoff run --only slack,clocks,electrical``, ``--only equiv`` and ``--only power`` on its own build, the flat
figures from ``make check-flat-timing`` with each slice's SS parasitics at both corners (sign-off extracts the same
parasitics for every corner).

=================================================  ======================  ======================
Figure                                             release 1.0             top-19b
=================================================  ======================  ======================
Clock gates inferred (bits)                        0                       54 (4,381)
AO32 cells in the routed top                       5,123                   1,010
Cells at synthesis                                 22,853                  15,189
Top's cells, routed, and SLVT share                42,605, 2.5%            36,941, 0.6%
Design area, utilization                           79,928 um2, 36%         79,444 um2, 36%
Setup at placement (estimate)                      +115.4 ps               +119.9 ps
Global route: setup SS, hold FF, overflow          +32.3, +3.9 ps, 0       +42.6, +7.2 ps, 0
Router violations                                  0                       0
Clock nets above the leaf level                    79                      183
Mean insertion delay at the top's registers, SS    380.6 ps                414.4 ps
Setup at SS, ``func`` (sign-off)                   +14.7 ps                +69.3 ps
Hold at FF, ``func`` (sign-off)                    +9.6 ps                 +8.0 ps
Setup at SS, ``shift`` (sign-off)                  +7,761.3 ps             +7,828.3 ps
Hold at FF, ``shift`` (sign-off)                   +9.6 ps                 +8.0 ps
Flat setup at SS / hold at FF, ``func``            +22.3 / +10.0 ps        +44.4 / +8.0 ps
Flat setup at SS, ``shift``                        +7,632.2 ps             +7,640.4 ps
Core skew, 49,398 registers, SS / FF               53.3 / 43.3 ps          50.6 / 36.7 ps
Sign-off clocks: top's own skew, port skew, SS     not recorded            30.9 ps, 12.5 ps
Sign-off clock latency and slew                    not recorded            420.5 ps, 27.5 ps
Worst clock gate enable, setup at SS               --                      +142.8 ps
Top's own power (sign-off, workload, SS)           14.71 mW                11.76 mW
=================================================  ======================  ======================

The sign-off checks slack, clocks (16 of 16 items, 1,708 s), electrical, equiv, gatesim and power pass. ``make
check-rules`` and ``make check-targets`` pass on the three routed levels: the top's 183 clock nets above the leaf
level keep to M6 and M7 (26.2 um of M5 and less below, all pin stubs), and the top's SLVT share is 0.6% of 36,941
cells. The release's
records keep no sign-off clock skew of the top, so that row has no 1.0 figure.

The release-1.0 shift setup is that of the release's timing excerpt; the release record's table gives +8.18 ns.
Hold at FF is 1.6 ps lower in both modes. Its worst path, in sign-off and flat timing alike, is a scan hop from
``u_lane.head[281]`` to ``u_lane.entry[2][300]``, whose clocks come from different gates and arrive 37 ps apart at
FF. It meets hold by 8.0 ps with the 8 ps hold uncertainty already counted.

The worst gate enable runs from ``lane_ready`` (590 ps budget) through an OR2 and a repair buffer to
``clockgate$_5/ENA``; its hold is +65.5 ps at FF.

The top's own power by group, from the power check's ``instances.tsv`` of each run (the release-1.0 rebuild's and
top-19b's):

==================================  ===========  ===========
Group                               release 1.0  top-19b
==================================  ===========  ===========
Clock tree buffers                  2.408 mW     1.793 mW
Clock gates                         0.001 mW     0.044 mW
Lane stage registers                3.696 mW     2.025 mW
Packer registers                    1.121 mW     1.108 mW
Distributor registers               0.531 mW     0.529 mW
Other registers                     0.295 mW     0.282 mW
Bus repeaters                       0.785 mW     0.751 mW
Logic, port buffers and repair      5.874 mW     5.229 mW
Total                               14.709 mW    11.758 mW
==================================  ===========  ===========

Sign-off's own split is clock 2.41 and 1.84 mW, sequential 5.64 and 3.94 mW, combinational 6.66 and 5.98 mW, and
leakage 0.176 and 0.137 mW. The gates of the lane stage's entries are open in 16% of the cycles of the workload. The
packer's ``beat_data0`` gates are open in 96.5%, because the packer sends a beat in nearly every cycle of it.

Worst path (F5)
---------------

In release 1.0 the top's worst setup path ran from ``u_slice7/pack_rsp_data[17]`` over the bus repeater, repair buffers
and inverters and an AO221, AO221, AO32 select into ``u_packer.beat_data0[17]``. In top-19b, on the flow's
parasitics at SS, that path keeps two repair inverters after the repeater and ends in AO221, AO221 and a buffer, at
+200.2 ps. The worst path into ``beat_data0`` now comes from the eastern arm,
``u_slice3/pack_rsp_data[184]`` to ``u_packer.beat_data0[184]`` at +71.6 ps::

    439.1  698.4 ^ u_slice3/pack_rsp_data[184] (pwp_slice_east)
     72.5  770.9 ^ load_slew14998/Y (BUFx2_ASAP7_75t_L)
     70.2  841.1 ^ bus_repeater_u_slice3_pack_rsp_data_184_14346/Y (BUFx4_ASAP7_75t_L)
     78.9  920.0 ^ load_slew26037/Y (BUFx3_ASAP7_75t_R)
    332.5 1252.5   four repair inverters
    130.7 1383.1 ^ _25492_/Y (AO32x1_ASAP7_75t_R)
     53.1 1436.2 ^ _25493_/Y (OR3x1_ASAP7_75t_R)

The AO32 here is a term of the 8-to-2 select, not a recirculation. What limits the colour return is the wire along
the arm: 554 ps from the slice pin to the select, against 184 ps in the select. The top's worst setup path at SS is
no longer on the colour return. In sign-off it runs from ``rast_valid[1]`` (530 ps budget) through the accept
logic and the recirculation AO32 of the input stage's quad register, which kept its multiplexer, and five hold
buffers into ``u_input.quad0_reg[21]``, at +69.3 ps. In flat timing the worst setup path is inside ``u_slice4``
(scoreboard read to ``u_queue.fill_q[5]``, +44.4 ps).

Colour buses while no response is valid
---------------------------------------

In the workload run each slice's ``pack_rsp_valid`` is high in 21.4 to 26.8% of the cycles, and the 2,048
``pack_rsp_data`` bits toggle 0.121 times a cycle on average, half the rate of valid responses. The buses therefore
change only with a response, and holding them while no response is valid saves nothing in this workload. The packer's
beat registers load a new beat in 96.5% of the cycles. The largest clock load left without a gate is the
distributor's quad words (528 bits, 0.458 mW), whose data change in 8% of the cycles; they have no enable in the
source, and no RTL was changed here.

Not run or left open
--------------------

- No whole sign-off run. Of the checks that the gates touch, gatesim (24 of 24 runs on the synthesized and the
  final netlist) and equiv pass; bench, coverage, mutants, crossings, IR, DRC and LVS were not run on top-19b. The RTL
  did not change.
- The hand-off views were not rebuilt on top-19b.
- 120 of the 185 bits whose enable found no gate were not traced.
- The release-1.0 figures of the power table come from the rebuild's power run, which gives the same 14.71 mW as the
  release.
