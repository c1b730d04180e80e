name,figure,value
pdcp_rx_reorder,bench_accepted_per_kcycle,916
pdcp_rx_reorder,bench_cycles,25393
pdcp_rx_reorder,bench_delivered_per_kcycle,888
pdcp_rx_reorder,bench_expiry_bound_margin_cycles,6503
pdcp_rx_reorder,bench_expiry_last_after_rise_cycles,7556
pdcp_rx_reorder,bench_gap_burst_accepted_per_kcycle,626
pdcp_rx_reorder,bench_gap_burst_delivered_per_kcycle,775
pdcp_rx_reorder,bench_gap_burst_delivery_busy_percent,76
pdcp_rx_reorder,bench_gap_fill_accepted_per_kcycle,950
pdcp_rx_reorder,bench_gap_fill_delivered_per_kcycle,950
pdcp_rx_reorder,bench_ingress_stall_max_cycles,8
pdcp_rx_reorder,bench_max_remark_reads,0
pdcp_rx_reorder,bench_max_search_reads,0
pdcp_rx_reorder,bench_recycled_accepted_per_kcycle,917
pdcp_rx_reorder,bench_recycled_delivered_per_kcycle,880
pdcp_rx_reorder,bench_shuffled_accepted_per_kcycle,851
pdcp_rx_reorder,bench_shuffled_delivered_per_kcycle,815
pdcp_rx_reorder,bench_shuffled_max_remark_reads,0
pdcp_rx_reorder,bench_shuffled_max_search_reads,4
pdcp_rx_reorder,bench_turn_expiry_last_cycles,556
pdcp_rx_reorder,bench_turn_ingress_stall_max_cycles,20
pdcp_rx_reorder,cell_area_um2,15437.1
pdcp_rx_reorder,core_area_um2,64829.4
pdcp_rx_reorder,die_area_um2,67079.2
pdcp_rx_reorder,excepted_endpoints,8512
pdcp_rx_reorder,exceptions,18
pdcp_rx_reorder,hold_slack_ns,0.006066
pdcp_rx_reorder,max_delays_ns,15.9
pdcp_rx_reorder,period_ns,0.9
pdcp_rx_reorder,power_mw,154.285
pdcp_rx_reorder,setup_slack_ns,0.02236
pdcp_rx_reorder,synth_cells,83103
pdcp_rx_reorder,timed_endpoints,124758
pdcp_rx_reorder,wire_length_um,1.23623e+06
pdcp_rx_reorder_eco,bench_accepted_per_kcycle,916
pdcp_rx_reorder_eco,bench_cycles,25393
pdcp_rx_reorder_eco,bench_delivered_per_kcycle,888
pdcp_rx_reorder_eco,bench_expiry_bound_margin_cycles,6503
pdcp_rx_reorder_eco,bench_expiry_last_after_rise_cycles,7556
pdcp_rx_reorder_eco,bench_gap_burst_accepted_per_kcycle,626
pdcp_rx_reorder_eco,bench_gap_burst_delivered_per_kcycle,775
pdcp_rx_reorder_eco,bench_gap_burst_delivery_busy_percent,76
pdcp_rx_reorder_eco,bench_gap_fill_accepted_per_kcycle,950
pdcp_rx_reorder_eco,bench_gap_fill_delivered_per_kcycle,950
pdcp_rx_reorder_eco,bench_ingress_stall_max_cycles,8
pdcp_rx_reorder_eco,bench_max_remark_reads,0
pdcp_rx_reorder_eco,bench_max_search_reads,0
pdcp_rx_reorder_eco,bench_recycled_accepted_per_kcycle,917
pdcp_rx_reorder_eco,bench_recycled_delivered_per_kcycle,880
pdcp_rx_reorder_eco,bench_shuffled_accepted_per_kcycle,851
pdcp_rx_reorder_eco,bench_shuffled_delivered_per_kcycle,815
pdcp_rx_reorder_eco,bench_shuffled_max_remark_reads,0
pdcp_rx_reorder_eco,bench_shuffled_max_search_reads,4
pdcp_rx_reorder_eco,bench_turn_expiry_last_cycles,556
pdcp_rx_reorder_eco,bench_turn_ingress_stall_max_cycles,20
pdcp_rx_reorder_eco,cell_area_um2,15445.2
pdcp_rx_reorder_eco,core_area_um2,64829.4
pdcp_rx_reorder_eco,die_area_um2,67079.2
pdcp_rx_reorder_eco,excepted_endpoints,8488
pdcp_rx_reorder_eco,exceptions,18
pdcp_rx_reorder_eco,hold_slack_ns,0.005561
pdcp_rx_reorder_eco,max_delays_ns,15.9
pdcp_rx_reorder_eco,period_ns,0.9
pdcp_rx_reorder_eco,power_mw,154.953
pdcp_rx_reorder_eco,setup_slack_ns,0.018725
pdcp_rx_reorder_eco,synth_cells,80767
pdcp_rx_reorder_eco,timed_endpoints,122949
pdcp_rx_reorder_eco,wire_length_um,1.34131e+06
