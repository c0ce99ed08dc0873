name,figure,value
patna_sfe,bench_lanes,4
patna_sfe,bench_latency_cycles,17
patna_sfe,bench_prb_cycles,12
patna_sfe,cell_area_um2,4829.6
patna_sfe,core_area_um2,22977.1
patna_sfe,die_area_um2,24389.6
patna_sfe,excepted_endpoints,194
patna_sfe,exceptions,12
patna_sfe,hold_slack_ns,0.001135
patna_sfe,max_delays_ns,1
patna_sfe,period_ns,1
patna_sfe,power_mw,53.1933
patna_sfe,prb_cycles_times_lanes,48
patna_sfe,setup_slack_ns,0.198847
patna_sfe,synth_cells,23555
patna_sfe,timed_endpoints,31579
patna_sfe,wire_length_um,439909
patna_sfe-1250,bench_lanes,4
patna_sfe-1250,bench_latency_cycles,18
patna_sfe-1250,bench_prb_cycles,12
patna_sfe-1250,cell_area_um2,4829.6
patna_sfe-1250,core_area_um2,22977.1
patna_sfe-1250,die_area_um2,24389.6
patna_sfe-1250,excepted_endpoints,194
patna_sfe-1250,exceptions,12
patna_sfe-1250,hold_slack_ns,0.001135
patna_sfe-1250,max_delays_ns,0.8
patna_sfe-1250,period_ns,0.8
patna_sfe-1250,power_mw,66.2108
patna_sfe-1250,prb_cycles_times_lanes,48
patna_sfe-1250,setup_slack_ns,0.004847
patna_sfe-1250,synth_cells,23555
patna_sfe-1250,timed_endpoints,31579
patna_sfe-1250,wire_length_um,439909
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
patna_sfe_wide,bench_lanes,4
patna_sfe_wide,bench_latency_cycles,17
patna_sfe_wide,bench_prb_cycles,12
patna_sfe_wide,cell_area_um2,4748.28
patna_sfe_wide,core_area_um2,22977.1
patna_sfe_wide,die_area_um2,24389.6
patna_sfe_wide,excepted_endpoints,194
patna_sfe_wide,exceptions,12
patna_sfe_wide,hold_slack_ns,0.001753
patna_sfe_wide,max_delays_ns,1
patna_sfe_wide,period_ns,1
patna_sfe_wide,power_mw,50.4442
patna_sfe_wide,prb_cycles_times_lanes,48
patna_sfe_wide,setup_slack_ns,0.198366
patna_sfe_wide,synth_cells,23269
patna_sfe_wide,timed_endpoints,31981
patna_sfe_wide,wire_length_um,350857
