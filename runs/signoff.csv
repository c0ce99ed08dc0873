name,figure,value
patna_sfe,bench_lanes,4
patna_sfe,bench_latency_cycles,17
patna_sfe,bench_prb_cycles,12
patna_sfe,cell_area_um2,4704.06
patna_sfe,core_area_um2,22977.1
patna_sfe,die_area_um2,24389.6
patna_sfe,excepted_endpoints,194
patna_sfe,exceptions,12
patna_sfe,hold_slack_ns,0.000106
patna_sfe,max_delays_ns,1
patna_sfe,period_ns,1
patna_sfe,power_mw,52.86
patna_sfe,prb_cycles_times_lanes,48
patna_sfe,setup_slack_ns,0.086838
patna_sfe,synth_cells,23992
patna_sfe,timed_endpoints,31579
patna_sfe,wire_length_um,350246
patna_sfe-metal1,bench_lanes,4
patna_sfe-metal1,bench_latency_cycles,17
patna_sfe-metal1,bench_prb_cycles,12
patna_sfe-metal1,cell_area_um2,4704.06
patna_sfe-metal1,core_area_um2,22977.1
patna_sfe-metal1,die_area_um2,24389.6
patna_sfe-metal1,excepted_endpoints,194
patna_sfe-metal1,exceptions,12
patna_sfe-metal1,hold_slack_ns,0.000106
patna_sfe-metal1,max_delays_ns,1
patna_sfe-metal1,period_ns,1
patna_sfe-metal1,power_mw,52.8619
patna_sfe-metal1,prb_cycles_times_lanes,48
patna_sfe-metal1,setup_slack_ns,0.086711
patna_sfe-metal1,synth_cells,24018
patna_sfe-metal1,timed_endpoints,31579
patna_sfe-metal1,wire_length_um,351202
