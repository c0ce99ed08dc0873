name,figure,value
patna_sfe,bench_lanes,4
patna_sfe,bench_latency_cycles,17
patna_sfe,bench_prb_cycles,12
patna_sfe,cell_area_um2,5062.09
patna_sfe,core_area_um2,23676.9
patna_sfe,die_area_um2,25110.4
patna_sfe,excepted_endpoints,192
patna_sfe,exceptions,12
patna_sfe,hold_slack_ns,0.004398
patna_sfe,max_delays_ns,1
patna_sfe,period_ns,1
patna_sfe,power_mw,67.5022
patna_sfe,prb_cycles_times_lanes,48
patna_sfe,setup_slack_ns,0.093874
patna_sfe,synth_cells,27263
patna_sfe,timed_endpoints,31222
patna_sfe,wire_length_um,355151
