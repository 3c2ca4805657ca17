name,figure,value
umbrail_xbar,bench_header_latency_cycles,6
umbrail_xbar,bench_mixed_vc_flits_per_cycle,1
umbrail_xbar,bench_output_flits_per_cycle,1
umbrail_xbar,bench_read_interval_cycles,4
umbrail_xbar,cell_area_um2,16890.8
umbrail_xbar,core_area_um2,41094.8
umbrail_xbar,die_area_um2,42901.1
umbrail_xbar,excepted_endpoints,6520
umbrail_xbar,exceptions,14
umbrail_xbar,hold_slack_ns,0.006036
umbrail_xbar,max_delays_ns,11.2195
umbrail_xbar,period_ns,1.2195
umbrail_xbar,power_mw,147.872
umbrail_xbar,setup_slack_ns,0.010073
umbrail_xbar,synth_cells,79406
umbrail_xbar,timed_endpoints,96962
umbrail_xbar,wire_length_um,1.02695e+06
umbrail_xbar_eco,bench_header_latency_cycles,6
umbrail_xbar_eco,bench_mixed_vc_flits_per_cycle,1
umbrail_xbar_eco,bench_output_flits_per_cycle,1
umbrail_xbar_eco,bench_read_interval_cycles,4
umbrail_xbar_eco,cell_area_um2,16894
umbrail_xbar_eco,core_area_um2,41094.8
umbrail_xbar_eco,die_area_um2,42901.1
umbrail_xbar_eco,eco_touched_pct,0.229473
umbrail_xbar_eco,excepted_endpoints,6520
umbrail_xbar_eco,exceptions,14
umbrail_xbar_eco,hold_slack_ns,0.006036
umbrail_xbar_eco,max_delays_ns,11.1765
umbrail_xbar_eco,period_ns,1.1765
umbrail_xbar_eco,power_mw,151.896
umbrail_xbar_eco,setup_slack_ns,0.004638
umbrail_xbar_eco,synth_cells,101537
umbrail_xbar_eco,timed_endpoints,96962
umbrail_xbar_eco,wire_length_um,1.02709e+06
