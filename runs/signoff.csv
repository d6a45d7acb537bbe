name,figure,value
rcal_chain,bench_refit_cycles,2446
rcal_chain,bench_tx_latency_cycles,12
rcal_chain,bench_tx_missed_samples,0
rcal_chain,cell_area_um2,6670.47
rcal_chain,core_area_um2,10261.8
rcal_chain,die_area_um2,10551.7
rcal_chain,excepted_endpoints,0
rcal_chain,exceptions,4
rcal_chain,hold_slack_ns,0.009981
rcal_chain,period_ns,0.8138
rcal_chain,power_mw,27.0679
rcal_chain,setup_slack_ns,-0.026646
rcal_chain,synth_cells,50438
rcal_chain,timed_endpoints,14830
rcal_chain,wire_length_um,200689
