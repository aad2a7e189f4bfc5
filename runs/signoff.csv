name,figure,value
pwp_slice,bench_cycles_per_warp_x100,400
pwp_slice,bench_quads_per_kcycle,1999
pwp_slice,cell_area_um2,3283.39
pwp_slice,core_area_um2,9275.21
pwp_slice,die_area_um2,9275.21
pwp_slice,excepted_endpoints,0
pwp_slice,exceptions,4
pwp_slice,hold_slack_ns,0.012518
pwp_slice,period_ns,1.176
pwp_slice,power_mw,41.2542
pwp_slice,setup_slack_ns,0.071854
pwp_slice,synth_cells,13134
pwp_slice,timed_endpoints,24666
pwp_slice,wire_length_um,145784
