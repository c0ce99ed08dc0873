name,figure,value
patna_sfe,bench_lanes,4
patna_sfe,bench_latency_cycles,17
patna_sfe,bench_prb_cycles,12
patna_sfe,cell_area_um2,4620.07
patna_sfe,core_area_um2,22977.1
patna_sfe,die_area_um2,24389.6
patna_sfe,excepted_endpoints,194
patna_sfe,exceptions,12
patna_sfe,hold_slack_ns,0.001245
patna_sfe,max_delays_ns,1
patna_sfe,period_ns,1
patna_sfe,power_mw,52.6009
patna_sfe,prb_cycles_times_lanes,48
patna_sfe,setup_slack_ns,0.114828
patna_sfe,synth_cells,23751
patna_sfe,timed_endpoints,31291
patna_sfe,wire_length_um,348979
patna_sfe-eco1,bench_lanes,4
patna_sfe-eco1,bench_latency_cycles,17
patna_sfe-eco1,bench_prb_cycles,12
patna_sfe-eco1,cell_area_um2,4639.57
patna_sfe-eco1,core_area_um2,22977.1
patna_sfe-eco1,die_area_um2,24389.6
patna_sfe-eco1,excepted_endpoints,194
patna_sfe-eco1,exceptions,12
patna_sfe-eco1,hold_slack_ns,0.001225
patna_sfe-eco1,max_delays_ns,1
patna_sfe-eco1,period_ns,1
patna_sfe-eco1,power_mw,52.608
patna_sfe-eco1,prb_cycles_times_lanes,48
patna_sfe-eco1,setup_slack_ns,0.053679
patna_sfe-eco1,synth_cells,23932
patna_sfe-eco1,timed_endpoints,31361
patna_sfe-eco1,wire_length_um,350188
