name,figure,value
rcal_chain,bench_refit_cycles,2446
rcal_chain,bench_tx_latency_cycles,12
rcal_chain,bench_tx_missed_samples,0
rcal_chain,cell_area_um2,6622.69
rcal_chain,core_area_um2,10100
rcal_chain,die_area_um2,10389.5
rcal_chain,excepted_endpoints,0
rcal_chain,exceptions,4
rcal_chain,hold_slack_ns,0.010072
rcal_chain,period_ns,0.8138
rcal_chain,power_mw,28.3705
rcal_chain,setup_slack_ns,0.001832
rcal_chain,synth_cells,48739
rcal_chain,timed_endpoints,15282
rcal_chain,wire_length_um,237558
rcal_top,bench_refit_cycles,2446
rcal_top,bench_tx_latency_cycles,12
rcal_top,bench_tx_missed_samples,0
rcal_top,cell_area_um2,6901.18
rcal_top,core_area_um2,62216.5
rcal_top,die_area_um2,63326.9
rcal_top,excepted_endpoints,112
rcal_top,exceptions,14
rcal_top,hold_slack_ns,0.014587
rcal_top,max_delays_ns,0.8138
rcal_top,multicycles,5
rcal_top,period_ns,0.8138
rcal_top,power_mw,178.461
rcal_top,setup_slack_ns,0.016311
rcal_top,synth_cells,46199
rcal_top,timed_endpoints,25038
rcal_top,wire_length_um,418827
