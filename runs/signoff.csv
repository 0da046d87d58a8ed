name,figure,value
vostok_dcv,bench_frame_cycles,242140
vostok_dcv,bench_restart_latency_cycles,4
vostok_dcv,bench_stop_latency_cycles,4
vostok_dcv,bench_sweeps,16
vostok_dcv,cell_area_um2,1.01891e+06
vostok_dcv,core_area_um2,4.36626e+06
vostok_dcv,die_area_um2,4.45773e+06
vostok_dcv,excepted_endpoints,4361
vostok_dcv,exceptions,35
vostok_dcv,frame_cost_ratio,0.8957
vostok_dcv,hold_slack_ns,0.032244
vostok_dcv,max_delays_ns,8.81
vostok_dcv,period_ns,8.51
vostok_dcv,power_mw,35.6863
vostok_dcv,setup_slack_ns,0.018847
vostok_dcv,synth_cells,47444
vostok_dcv,timed_endpoints,37907
vostok_dcv,wire_length_um,3.21507e+06
