name,figure,value
ventspils_age,bench_activity_end_ns,1199
ventspils_age,bench_activity_start_ns,381
ventspils_age,bench_forward_latency_cycles,8
ventspils_age,bench_gather_cycles,920
ventspils_age,cell_area_um2,10374.2
ventspils_age,core_area_um2,80315
ventspils_age,die_area_um2,81904.4
ventspils_age,excepted_endpoints,1570
ventspils_age,exceptions,8
ventspils_age,hold_slack_ns,0.002491
ventspils_age,max_delays_ns,10.8888
ventspils_age,period_ns,0.8888
ventspils_age,power_mw,150.568
ventspils_age,setup_slack_ns,0.007801
ventspils_age,synth_cells,45816
ventspils_age,timed_endpoints,101431
ventspils_age,wire_length_um,1.32611e+06
ventspils_age_b0,bench_activity_end_ns,1199
ventspils_age_b0,bench_activity_start_ns,381
ventspils_age_b0,bench_forward_latency_cycles,8
ventspils_age_b0,bench_gather_cycles,920
ventspils_age_b0,cell_area_um2,10340.4
ventspils_age_b0,core_area_um2,76752.7
ventspils_age_b0,die_area_um2,78329.2
ventspils_age_b0,excepted_endpoints,1570
ventspils_age_b0,exceptions,8
ventspils_age_b0,hold_slack_ns,0.002133
ventspils_age_b0,max_delays_ns,10.8888
ventspils_age_b0,period_ns,0.8888
ventspils_age_b0,power_mw,153.341
ventspils_age_b0,setup_slack_ns,0.005445
ventspils_age_b0,synth_cells,61087
ventspils_age_b0,timed_endpoints,101275
ventspils_age_b0,wire_length_um,1.34882e+06
