signoff-top-01: first whole sign-off of the top
===============================================

The top of top-13 (routed with 17,348 router violations) went through the sign-off command on dc8a1f5, with the
bench of ddc62af. The checks that had ended at this landing::

    FAIL  structure    fail unread_input: 22 unread inputs not listed under [[allow]]
    FAIL  crossings    fail synchroniser/rst_n: rst_axil_n to u_axil.axil_bresp[0]: stage 1 of 2 ...
    FAIL  lvs          fail shorts: 677 shorts
    FAIL  electrical   fail slew/func/SS: 377 pins over; worst _29374_/C2 0.6241 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.096158 ns, u_slice6/pack_ready to u_packer.arrived[0][2]$_DFF_P_/D
                       fail hold/func/FF: -0.003326 ns, tbuf_rsp_data[1070] to u_slice4/tbuf_rsp_data[46]
                       fail hold/shift/SS: -0.074251 ns, rst_axil_n to u_reset_sync_axil.stage[0]$_DFF_P_/D
    FAIL  ir           fail drop/VDD: 2.3387 % (at most 2), 14.7 mV at hold20799 (88.155, 0.27)

Passed: lock, size, placement, design, equiv, grid, parasitics, corners, macros, bench, power, rtl, coverage.

Each miss has a cause that the next run addresses. The 22 AXI bits that no register stores are now listed with
their reason (35a344c). The crossing check sees ``rst_axil_n`` reach AXI flops because synthesis merged the
synchronizer's test-mode bypass into the logic behind it; the bypass must stay a cell of its own. The shorts and the
slew misses follow from the open routing of the eastern arm (top-13). The setup miss is the packer's new register of
each slice's ready pulse, which takes the pulse straight from the slice pin across the arm. The hold misses lie at
the tile-buffer ports, which pass through the top to the slices, and at the reset ports in shift mode, which no
repair step of the flow times. The IR drop peaks on the southwest corner's bottom row, which the M9 lines feed from
above only.
