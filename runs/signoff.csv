name,figure,value
vpd,bench_latency_cycles,45
vpd,bench_rays_per_kcycle,333
vpd,cell_area_um2,906864
vpd,core_area_um2,3.93317e+06
vpd,die_area_um2,4.02551e+06
vpd,die_aspect,1.98223
vpd,excepted_endpoints,2798
vpd,exceptions,10
vpd,hold_slack_ns,0.044084
vpd,max_delays_ns,48.333
vpd,period_ns,8.333
vpd,power_mw,31.3004
vpd,setup_slack_ns,0.389063
vpd,synth_cells,48817
vpd,timed_endpoints,29608
vpd,wire_length_um,3.45762e+06
