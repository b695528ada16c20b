name,figure,value
sucrose_cxe,bench_round_latency_cycles,22.7
sucrose_cxe,bench_tx_gbps,206.1
sucrose_cxe,cell_area_um2,15677.6
sucrose_cxe,core_area_um2,48372.9
sucrose_cxe,die_area_um2,50407.1
sucrose_cxe,excepted_endpoints,902
sucrose_cxe,exceptions,10
sucrose_cxe,hold_slack_ns,0.007873
sucrose_cxe,max_delays_ns,0.6
sucrose_cxe,period_ns,0.7407
sucrose_cxe,power_mw,284.012
sucrose_cxe,setup_slack_ns,0.013924
sucrose_cxe,synth_cells,83233
sucrose_cxe,timed_endpoints,134414
sucrose_cxe,wire_length_um,1.14445e+06
