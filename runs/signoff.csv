name,figure,value
lvc_slice,bench_alloc_per_cycle,32
lvc_slice,bench_retire_per_cycle,32
lvc_slice,bench_stop_latency_cycles,8
lvc_slice,cell_area_um2,10919.5
lvc_slice,core_area_um2,26705.9
lvc_slice,die_area_um2,28226.9
lvc_slice,excepted_endpoints,0
lvc_slice,exceptions,3
lvc_slice,hold_slack_ns,0.000425
lvc_slice,period_ns,1
lvc_slice,power_mw,47.0583
lvc_slice,setup_slack_ns,0.000621
lvc_slice,synth_cells,73802
lvc_slice,timed_endpoints,70416
lvc_slice,wire_length_um,588038
lvc_top,bench_alloc_per_cycle,32
lvc_top,bench_retire_per_cycle,32
lvc_top,bench_stop_latency_cycles,8
lvc_top,cell_area_um2,7507.36
lvc_top,core_area_um2,304806
lvc_top,die_area_um2,310634
lvc_top,excepted_endpoints,1622
lvc_top,exceptions,16
lvc_top,hold_slack_ns,0.010684
lvc_top,max_delays_ns,1
lvc_top,period_ns,1
lvc_top,power_mw,396.483
lvc_top,setup_slack_ns,0.012949
lvc_top,synth_cells,21064
lvc_top,timed_endpoints,53557
lvc_top,wire_length_um,1.74643e+06
