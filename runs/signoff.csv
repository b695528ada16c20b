name,figure,value
sucrose_cxe,bench_round_latency_cycles,22.7
sucrose_cxe,bench_tx_gbps,206.1
sucrose_cxe,cell_area_um2,15818.4
sucrose_cxe,core_area_um2,48372.9
sucrose_cxe,die_area_um2,50407.1
sucrose_cxe,excepted_endpoints,902
sucrose_cxe,exceptions,10
sucrose_cxe,hold_slack_ns,0.009433
sucrose_cxe,max_delays_ns,0.6
sucrose_cxe,period_ns,0.7407
sucrose_cxe,power_mw,189.965
sucrose_cxe,setup_slack_ns,0.015206
sucrose_cxe,synth_cells,83337
sucrose_cxe,timed_endpoints,134534
sucrose_cxe,wire_length_um,1.13787e+06
sucrose_cxe-eco,bench_round_latency_cycles,22.7
sucrose_cxe-eco,bench_tx_gbps,206.1
sucrose_cxe-eco,cell_area_um2,15903.5
sucrose_cxe-eco,core_area_um2,48372.9
sucrose_cxe-eco,die_area_um2,50407.1
sucrose_cxe-eco,excepted_endpoints,902
sucrose_cxe-eco,exceptions,10
sucrose_cxe-eco,hold_slack_ns,0.009433
sucrose_cxe-eco,max_delays_ns,0.6
sucrose_cxe-eco,period_ns,0.7407
sucrose_cxe-eco,power_mw,189.97
sucrose_cxe-eco,setup_slack_ns,0.015527
sucrose_cxe-eco,synth_cells,82984
sucrose_cxe-eco,timed_endpoints,134534
sucrose_cxe-eco,wire_length_um,1.13959e+06
sucrose_cxe-eco13,bench_round_latency_cycles,22.7
sucrose_cxe-eco13,bench_tx_gbps,206.1
sucrose_cxe-eco13,cell_area_um2,15903.5
sucrose_cxe-eco13,core_area_um2,48372.9
sucrose_cxe-eco13,die_area_um2,50407.1
sucrose_cxe-eco13,excepted_endpoints,902
sucrose_cxe-eco13,exceptions,10
sucrose_cxe-eco13,hold_slack_ns,0.009433
sucrose_cxe-eco13,max_delays_ns,0.6
sucrose_cxe-eco13,period_ns,0.7407
sucrose_cxe-eco13,power_mw,189.971
sucrose_cxe-eco13,setup_slack_ns,0.015036
sucrose_cxe-eco13,synth_cells,82984
sucrose_cxe-eco13,timed_endpoints,134534
sucrose_cxe-eco13,wire_length_um,1.14031e+06
sucrose_cxe-eco14,bench_round_latency_cycles,22.6
sucrose_cxe-eco14,bench_tx_gbps,206.1
sucrose_cxe-eco14,cell_area_um2,16030.8
sucrose_cxe-eco14,core_area_um2,48372.9
sucrose_cxe-eco14,die_area_um2,50407.1
sucrose_cxe-eco14,excepted_endpoints,911
sucrose_cxe-eco14,exceptions,10
sucrose_cxe-eco14,hold_slack_ns,0.009406
sucrose_cxe-eco14,max_delays_ns,0.6
sucrose_cxe-eco14,period_ns,0.7407
sucrose_cxe-eco14,power_mw,190.299
sucrose_cxe-eco14,setup_slack_ns,0.015229
sucrose_cxe-eco14,synth_cells,83588
sucrose_cxe-eco14,timed_endpoints,134564
sucrose_cxe-eco14,wire_length_um,1.14873e+06
sucrose_cxe-eco15,bench_round_latency_cycles,22.6
sucrose_cxe-eco15,bench_tx_gbps,206.1
sucrose_cxe-eco15,cell_area_um2,16048.4
sucrose_cxe-eco15,core_area_um2,48372.9
sucrose_cxe-eco15,die_area_um2,50407.1
sucrose_cxe-eco15,excepted_endpoints,911
sucrose_cxe-eco15,exceptions,10
sucrose_cxe-eco15,hold_slack_ns,0.009406
sucrose_cxe-eco15,max_delays_ns,0.6
sucrose_cxe-eco15,period_ns,0.7407
sucrose_cxe-eco15,power_mw,190.409
sucrose_cxe-eco15,setup_slack_ns,0.015242
sucrose_cxe-eco15,synth_cells,82830
sucrose_cxe-eco15,timed_endpoints,134607
sucrose_cxe-eco15,wire_length_um,1.15446e+06
sucrose_cxe-eco16,bench_round_latency_cycles,22.6
sucrose_cxe-eco16,bench_tx_gbps,206.1
sucrose_cxe-eco16,cell_area_um2,16066.4
sucrose_cxe-eco16,core_area_um2,48372.9
sucrose_cxe-eco16,die_area_um2,50407.1
sucrose_cxe-eco16,excepted_endpoints,911
sucrose_cxe-eco16,exceptions,10
sucrose_cxe-eco16,hold_slack_ns,0.009406
sucrose_cxe-eco16,max_delays_ns,0.6
sucrose_cxe-eco16,period_ns,0.7407
sucrose_cxe-eco16,power_mw,190.497
sucrose_cxe-eco16,setup_slack_ns,0.015445
sucrose_cxe-eco16,synth_cells,83479
sucrose_cxe-eco16,timed_endpoints,134647
sucrose_cxe-eco16,wire_length_um,1.15594e+06
sucrose_cxe-eco17,bench_round_latency_cycles,22.6
sucrose_cxe-eco17,bench_tx_gbps,206.1
sucrose_cxe-eco17,cell_area_um2,16071.1
sucrose_cxe-eco17,core_area_um2,48372.9
sucrose_cxe-eco17,die_area_um2,50407.1
sucrose_cxe-eco17,excepted_endpoints,911
sucrose_cxe-eco17,exceptions,10
sucrose_cxe-eco17,hold_slack_ns,0.009406
sucrose_cxe-eco17,max_delays_ns,0.6
sucrose_cxe-eco17,period_ns,0.7407
sucrose_cxe-eco17,power_mw,190.508
sucrose_cxe-eco17,setup_slack_ns,0.014918
sucrose_cxe-eco17,synth_cells,83716
sucrose_cxe-eco17,timed_endpoints,134649
sucrose_cxe-eco17,wire_length_um,1.15645e+06
