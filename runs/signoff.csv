name,figure,value
hornbill_occ,bench_lanes,32
hornbill_occ,bench_query_interval_cycles,16
hornbill_occ,bench_workload_queries,2048
hornbill_occ,cell_area_um2,7370.5
hornbill_occ,core_area_um2,33878.5
hornbill_occ,die_area_um2,35531.5
hornbill_occ,excepted_endpoints,0
hornbill_occ,exceptions,1
hornbill_occ,hold_slack_ns,0.012653
hornbill_occ,period_ns,0.889
hornbill_occ,power_mw,62.1964
hornbill_occ,setup_slack_ns,0.040101
hornbill_occ,synth_cells,43360
hornbill_occ,timed_endpoints,44976
hornbill_occ,wire_length_um,345183
hornbill_occ_1250,bench_lanes,32
hornbill_occ_1250,bench_query_interval_cycles,16
hornbill_occ_1250,bench_workload_queries,2048
hornbill_occ_1250,cell_area_um2,7663.99
hornbill_occ_1250,core_area_um2,33878.5
hornbill_occ_1250,die_area_um2,35531.5
hornbill_occ_1250,excepted_endpoints,0
hornbill_occ_1250,exceptions,1
hornbill_occ_1250,hold_slack_ns,0.014955
hornbill_occ_1250,period_ns,0.8
hornbill_occ_1250,power_mw,68.5665
hornbill_occ_1250,setup_slack_ns,0.04673
hornbill_occ_1250,synth_cells,44991
hornbill_occ_1250,timed_endpoints,44976
hornbill_occ_1250,wire_length_um,374439
hornbill_occ_1250_eco1,bench_lanes,32
hornbill_occ_1250_eco1,bench_query_interval_cycles,16
hornbill_occ_1250_eco1,bench_workload_queries,2048
hornbill_occ_1250_eco1,cell_area_um2,7689.33
hornbill_occ_1250_eco1,core_area_um2,33878.5
hornbill_occ_1250_eco1,die_area_um2,35531.5
hornbill_occ_1250_eco1,excepted_endpoints,0
hornbill_occ_1250_eco1,exceptions,1
hornbill_occ_1250_eco1,hold_slack_ns,0.012158
hornbill_occ_1250_eco1,period_ns,0.8
hornbill_occ_1250_eco1,power_mw,68.6328
hornbill_occ_1250_eco1,setup_slack_ns,0.023751
hornbill_occ_1250_eco1,synth_cells,45098
hornbill_occ_1250_eco1,timed_endpoints,45013
hornbill_occ_1250_eco1,wire_length_um,376252
hornbill_occ_compact,bench_lanes,32
hornbill_occ_compact,bench_query_interval_cycles,16
hornbill_occ_compact,bench_workload_queries,2048
hornbill_occ_compact,cell_area_um2,7306.21
hornbill_occ_compact,core_area_um2,24552.6
hornbill_occ_compact,die_area_um2,28549.9
hornbill_occ_compact,excepted_endpoints,0
hornbill_occ_compact,exceptions,1
hornbill_occ_compact,hold_slack_ns,0.010867
hornbill_occ_compact,period_ns,0.889
hornbill_occ_compact,power_mw,62.5287
hornbill_occ_compact,setup_slack_ns,0.035264
hornbill_occ_compact,synth_cells,43494
hornbill_occ_compact,timed_endpoints,45013
hornbill_occ_compact,wire_length_um,366146
hornbill_occ_eco1,bench_lanes,32
hornbill_occ_eco1,bench_query_interval_cycles,16
hornbill_occ_eco1,bench_workload_queries,2048
hornbill_occ_eco1,cell_area_um2,7393.23
hornbill_occ_eco1,core_area_um2,33878.5
hornbill_occ_eco1,die_area_um2,35531.5
hornbill_occ_eco1,excepted_endpoints,0
hornbill_occ_eco1,exceptions,1
hornbill_occ_eco1,hold_slack_ns,0.012653
hornbill_occ_eco1,period_ns,0.889
hornbill_occ_eco1,power_mw,62.2469
hornbill_occ_eco1,setup_slack_ns,0.033828
hornbill_occ_eco1,synth_cells,43494
hornbill_occ_eco1,timed_endpoints,45013
hornbill_occ_eco1,wire_length_um,346880
