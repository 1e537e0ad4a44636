name,figure,value
vpd,bench_latency_cycles,45
vpd,bench_rays_per_kcycle,333
vpd,cell_area_um2,902746
vpd,core_area_um2,3.93317e+06
vpd,die_area_um2,4.02551e+06
vpd,die_aspect,1.98223
vpd,excepted_endpoints,2776
vpd,exceptions,10
vpd,hold_slack_ns,0.028808
vpd,max_delays_ns,48.333
vpd,period_ns,8.333
vpd,power_mw,31.116
vpd,setup_slack_ns,0.36137
vpd,synth_cells,48906
vpd,timed_endpoints,29573
vpd,wire_length_um,3.4404e+06
