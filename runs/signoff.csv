name,figure,value
lifou_smc,bench_capacity_msps,300.1
lifou_smc,bench_comp_stall_cycles,75
lifou_smc,bench_comp_stall_ns,1000
lifou_smc,bench_comp_stall_pairs,46.8
lifou_smc,bench_sustained_msps,280.8
lifou_smc,cell_area_um2,1.24256e+06
lifou_smc,core_area_um2,7.71878e+06
lifou_smc,die_area_um2,7.83917e+06
lifou_smc,excepted_endpoints,9416
lifou_smc,exceptions,10
lifou_smc,hold_slack_ns,0.122819
lifou_smc,max_delays_ns,10
lifou_smc,period_ns,13.333
lifou_smc,power_mw,124.16
lifou_smc,setup_slack_ns,0.546619
lifou_smc,synth_cells,72449
lifou_smc,timed_endpoints,111214
lifou_smc,wire_length_um,1.01862e+07
