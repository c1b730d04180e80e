name,figure,value
pdcp_rx_reorder,bench_accepted_per_kcycle,916
pdcp_rx_reorder,bench_cycles,25393
pdcp_rx_reorder,bench_delivered_per_kcycle,888
pdcp_rx_reorder,bench_gap_burst_accepted_per_kcycle,626
pdcp_rx_reorder,bench_gap_burst_delivered_per_kcycle,775
pdcp_rx_reorder,bench_gap_burst_delivery_busy_percent,76
pdcp_rx_reorder,bench_gap_fill_accepted_per_kcycle,950
pdcp_rx_reorder,bench_gap_fill_delivered_per_kcycle,950
pdcp_rx_reorder,bench_max_remark_reads,0
pdcp_rx_reorder,bench_max_search_reads,0
pdcp_rx_reorder,bench_recycled_accepted_per_kcycle,917
pdcp_rx_reorder,bench_recycled_delivered_per_kcycle,880
pdcp_rx_reorder,bench_shuffled_accepted_per_kcycle,851
pdcp_rx_reorder,bench_shuffled_delivered_per_kcycle,815
pdcp_rx_reorder,bench_shuffled_max_remark_reads,0
pdcp_rx_reorder,bench_shuffled_max_search_reads,4
pdcp_rx_reorder,cell_area_um2,15443.3
pdcp_rx_reorder,core_area_um2,64829.4
pdcp_rx_reorder,die_area_um2,67079.2
pdcp_rx_reorder,excepted_endpoints,8484
pdcp_rx_reorder,exceptions,18
pdcp_rx_reorder,hold_slack_ns,0.005562
pdcp_rx_reorder,max_delays_ns,15.9
pdcp_rx_reorder,period_ns,0.9
pdcp_rx_reorder,power_mw,154.948
pdcp_rx_reorder,setup_slack_ns,0.019071
pdcp_rx_reorder,synth_cells,81322
pdcp_rx_reorder,timed_endpoints,122943
pdcp_rx_reorder,wire_length_um,1.3407e+06
