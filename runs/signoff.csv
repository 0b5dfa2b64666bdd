name,figure,value
lifou_smc,bench_capacity_msps,300.1
lifou_smc,bench_comp_stall_cycles,59
lifou_smc,bench_comp_stall_pairs,37
lifou_smc,bench_sustained_msps,280.8
lifou_smc,cell_area_um2,1.0876e+06
lifou_smc,core_area_um2,7.57136e+06
lifou_smc,die_area_um2,7.6906e+06
lifou_smc,excepted_endpoints,6826
lifou_smc,exceptions,10
lifou_smc,hold_slack_ns,0.114594
lifou_smc,max_delays_ns,10
lifou_smc,period_ns,13.333
lifou_smc,power_mw,118.701
lifou_smc,setup_slack_ns,0.460157
lifou_smc,synth_cells,69140
lifou_smc,timed_endpoints,95192
lifou_smc,wire_length_um,9.31536e+06
