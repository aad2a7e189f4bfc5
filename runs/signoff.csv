name,figure,value
pwp_slice,bench_cycles_per_warp_x100,400
pwp_slice,bench_quads_per_kcycle,1999
pwp_slice,cell_area_um2,3320.64
pwp_slice,core_area_um2,9275.21
pwp_slice,die_area_um2,9275.21
pwp_slice,excepted_endpoints,0
pwp_slice,exceptions,4
pwp_slice,hold_slack_ns,0.010951
pwp_slice,period_ns,1.176
pwp_slice,power_mw,19.7666
pwp_slice,setup_slack_ns,0.080006
pwp_slice,synth_cells,13674
pwp_slice,timed_endpoints,25066
pwp_slice,wire_length_um,143887
pwp_slice_east,bench_cycles_per_warp_x100,400
pwp_slice_east,bench_quads_per_kcycle,1999
pwp_slice_east,cell_area_um2,3330.23
pwp_slice_east,core_area_um2,9275.21
pwp_slice_east,die_area_um2,9275.21
pwp_slice_east,excepted_endpoints,0
pwp_slice_east,exceptions,4
pwp_slice_east,hold_slack_ns,0.012926
pwp_slice_east,period_ns,1.176
pwp_slice_east,power_mw,21.6565
pwp_slice_east,setup_slack_ns,0.133189
pwp_slice_east,synth_cells,13674
pwp_slice_east,timed_endpoints,25066
pwp_slice_east,wire_length_um,144693
pwp_top,bench_cycles_per_warp_x100,400
pwp_top,bench_quads_per_kcycle,1999
pwp_top,cell_area_um2,4920.41
pwp_top,core_area_um2,219977
pwp_top,die_area_um2,220036
pwp_top,excepted_endpoints,6
pwp_top,exceptions,6
pwp_top,hold_slack_ns,0.008082
pwp_top,max_delays_ns,1.176
pwp_top,period_ns,1.176
pwp_top,power_mw,177.348
pwp_top,setup_slack_ns,0.114065
pwp_top,synth_cells,15172
pwp_top,timed_endpoints,31146
pwp_top,wire_length_um,936963
