name,figure,value
esp_cluster,bench_cycles_per_packet,6.62
esp_cluster,bench_fill_latency_e0,4
esp_cluster,bench_fill_latency_e1,4
esp_cluster,bench_fill_latency_e2,4
esp_cluster,bench_fill_latency_e3,4
esp_cluster,bench_fill_latency_max,4
esp_cluster,bench_one_sa_cycles_per_packet,8
esp_cluster,bench_seq_latency_e0,5
esp_cluster,bench_seq_latency_e1,5
esp_cluster,bench_seq_latency_e2,5
esp_cluster,bench_seq_latency_e3,5
esp_cluster,bench_seq_latency_max,5
esp_cluster,cell_area_um2,953168
esp_cluster,core_area_um2,6.49648e+06
esp_cluster,die_area_um2,6.99889e+06
esp_cluster,excepted_endpoints,9
esp_cluster,exceptions,7
esp_cluster,hold_slack_ns,0.038368
esp_cluster,max_delays_ns,2
esp_cluster,period_ns,8
esp_cluster,power_mw,144.051
esp_cluster,setup_slack_ns,0.305969
esp_cluster,synth_cells,29931
esp_cluster,timed_endpoints,44891
esp_cluster,wire_length_um,6.23495e+06
esp_cluster_eco,bench_cycles_per_packet,6.68
esp_cluster_eco,bench_fill_latency_e0,4
esp_cluster_eco,bench_fill_latency_e1,4
esp_cluster_eco,bench_fill_latency_e2,4
esp_cluster_eco,bench_fill_latency_e3,4
esp_cluster_eco,bench_fill_latency_max,4
esp_cluster_eco,bench_one_sa_cycles_per_packet,8
esp_cluster_eco,bench_seq_latency_e0,5
esp_cluster_eco,bench_seq_latency_e1,5
esp_cluster_eco,bench_seq_latency_e2,5
esp_cluster_eco,bench_seq_latency_e3,5
esp_cluster_eco,bench_seq_latency_max,5
esp_cluster_eco,cell_area_um2,965649
esp_cluster_eco,core_area_um2,6.49648e+06
esp_cluster_eco,die_area_um2,6.99889e+06
esp_cluster_eco,excepted_endpoints,9
esp_cluster_eco,exceptions,7
esp_cluster_eco,hold_slack_ns,0.048395
esp_cluster_eco,max_delays_ns,2
esp_cluster_eco,period_ns,8
esp_cluster_eco,power_mw,145.595
esp_cluster_eco,setup_slack_ns,0.195272
esp_cluster_eco,synth_cells,30051
esp_cluster_eco,timed_endpoints,44891
esp_cluster_eco,wire_length_um,6.38839e+06
esp_cluster_metal,bench_cycles_per_packet,6.68
esp_cluster_metal,bench_fill_latency_e0,4
esp_cluster_metal,bench_fill_latency_e1,4
esp_cluster_metal,bench_fill_latency_e2,4
esp_cluster_metal,bench_fill_latency_e3,4
esp_cluster_metal,bench_fill_latency_max,4
esp_cluster_metal,bench_one_sa_cycles_per_packet,8
esp_cluster_metal,bench_seq_latency_e0,5
esp_cluster_metal,bench_seq_latency_e1,5
esp_cluster_metal,bench_seq_latency_e2,5
esp_cluster_metal,bench_seq_latency_e3,5
esp_cluster_metal,bench_seq_latency_max,5
esp_cluster_metal,cell_area_um2,978337
esp_cluster_metal,core_area_um2,6.49648e+06
esp_cluster_metal,die_area_um2,6.99889e+06
esp_cluster_metal,excepted_endpoints,9
esp_cluster_metal,exceptions,7
esp_cluster_metal,hold_slack_ns,0.04837
esp_cluster_metal,max_delays_ns,2
esp_cluster_metal,period_ns,8
esp_cluster_metal,power_mw,145.639
esp_cluster_metal,setup_slack_ns,0.197107
esp_cluster_metal,synth_cells,30051
esp_cluster_metal,timed_endpoints,44891
esp_cluster_metal,wire_length_um,6.39864e+06
esp_cluster_spare,bench_cycles_per_packet,6.68
esp_cluster_spare,bench_fill_latency_e0,4
esp_cluster_spare,bench_fill_latency_e1,4
esp_cluster_spare,bench_fill_latency_e2,4
esp_cluster_spare,bench_fill_latency_e3,4
esp_cluster_spare,bench_fill_latency_max,4
esp_cluster_spare,bench_one_sa_cycles_per_packet,8
esp_cluster_spare,bench_seq_latency_e0,5
esp_cluster_spare,bench_seq_latency_e1,5
esp_cluster_spare,bench_seq_latency_e2,5
esp_cluster_spare,bench_seq_latency_e3,5
esp_cluster_spare,bench_seq_latency_max,5
esp_cluster_spare,cell_area_um2,978337
esp_cluster_spare,core_area_um2,6.49648e+06
esp_cluster_spare,die_area_um2,6.99889e+06
esp_cluster_spare,excepted_endpoints,9
esp_cluster_spare,exceptions,7
esp_cluster_spare,hold_slack_ns,0.04837
esp_cluster_spare,max_delays_ns,2
esp_cluster_spare,period_ns,8
esp_cluster_spare,power_mw,145.633
esp_cluster_spare,setup_slack_ns,0.197107
esp_cluster_spare,synth_cells,30051
esp_cluster_spare,timed_endpoints,44891
esp_cluster_spare,wire_length_um,6.39864e+06
esp_engine,bench_cycles_per_packet,6.62
esp_engine,bench_fill_latency_e0,4
esp_engine,bench_fill_latency_e1,4
esp_engine,bench_fill_latency_e2,4
esp_engine,bench_fill_latency_e3,4
esp_engine,bench_fill_latency_max,4
esp_engine,bench_one_sa_cycles_per_packet,8
esp_engine,bench_seq_latency_e0,5
esp_engine,bench_seq_latency_e1,5
esp_engine,bench_seq_latency_e2,5
esp_engine,bench_seq_latency_e3,5
esp_engine,bench_seq_latency_max,5
esp_engine,cell_area_um2,623364
esp_engine,core_area_um2,1.07177e+06
esp_engine,die_area_um2,1.09166e+06
esp_engine,excepted_endpoints,0
esp_engine,exceptions,4
esp_engine,hold_slack_ns,0.067544
esp_engine,period_ns,8
esp_engine,power_mw,24.332
esp_engine,setup_slack_ns,0.458576
esp_engine,synth_cells,26927
esp_engine,timed_endpoints,34382
esp_engine,wire_length_um,2.13762e+06
esp_engine_eco,bench_cycles_per_packet,6.68
esp_engine_eco,bench_fill_latency_e0,4
esp_engine_eco,bench_fill_latency_e1,4
esp_engine_eco,bench_fill_latency_e2,4
esp_engine_eco,bench_fill_latency_e3,4
esp_engine_eco,bench_fill_latency_max,4
esp_engine_eco,bench_one_sa_cycles_per_packet,8
esp_engine_eco,bench_seq_latency_e0,5
esp_engine_eco,bench_seq_latency_e1,5
esp_engine_eco,bench_seq_latency_e2,5
esp_engine_eco,bench_seq_latency_e3,5
esp_engine_eco,bench_seq_latency_max,5
esp_engine_eco,cell_area_um2,614613
esp_engine_eco,core_area_um2,1.07177e+06
esp_engine_eco,die_area_um2,1.09166e+06
esp_engine_eco,excepted_endpoints,0
esp_engine_eco,exceptions,4
esp_engine_eco,hold_slack_ns,0.062328
esp_engine_eco,period_ns,8
esp_engine_eco,power_mw,24.8529
esp_engine_eco,setup_slack_ns,0.449118
esp_engine_eco,synth_cells,26492
esp_engine_eco,timed_endpoints,34358
esp_engine_eco,wire_length_um,2.17175e+06
esp_engine_metal,bench_cycles_per_packet,6.68
esp_engine_metal,bench_fill_latency_e0,4
esp_engine_metal,bench_fill_latency_e1,4
esp_engine_metal,bench_fill_latency_e2,4
esp_engine_metal,bench_fill_latency_e3,4
esp_engine_metal,bench_fill_latency_max,4
esp_engine_metal,bench_one_sa_cycles_per_packet,8
esp_engine_metal,bench_seq_latency_e0,5
esp_engine_metal,bench_seq_latency_e1,5
esp_engine_metal,bench_seq_latency_e2,5
esp_engine_metal,bench_seq_latency_e3,5
esp_engine_metal,bench_seq_latency_max,5
esp_engine_metal,cell_area_um2,625357
esp_engine_metal,core_area_um2,1.07177e+06
esp_engine_metal,die_area_um2,1.09166e+06
esp_engine_metal,excepted_endpoints,0
esp_engine_metal,exceptions,4
esp_engine_metal,hold_slack_ns,0.062296
esp_engine_metal,period_ns,8
esp_engine_metal,power_mw,24.8615
esp_engine_metal,setup_slack_ns,0.400293
esp_engine_metal,synth_cells,26507
esp_engine_metal,timed_endpoints,34358
esp_engine_metal,wire_length_um,2.18409e+06
esp_engine_spare,bench_cycles_per_packet,6.68
esp_engine_spare,bench_fill_latency_e0,4
esp_engine_spare,bench_fill_latency_e1,4
esp_engine_spare,bench_fill_latency_e2,4
esp_engine_spare,bench_fill_latency_e3,4
esp_engine_spare,bench_fill_latency_max,4
esp_engine_spare,bench_one_sa_cycles_per_packet,8
esp_engine_spare,bench_seq_latency_e0,5
esp_engine_spare,bench_seq_latency_e1,5
esp_engine_spare,bench_seq_latency_e2,5
esp_engine_spare,bench_seq_latency_e3,5
esp_engine_spare,bench_seq_latency_max,5
esp_engine_spare,cell_area_um2,625357
esp_engine_spare,core_area_um2,1.07177e+06
esp_engine_spare,die_area_um2,1.09166e+06
esp_engine_spare,excepted_endpoints,0
esp_engine_spare,exceptions,4
esp_engine_spare,hold_slack_ns,0.062298
esp_engine_spare,period_ns,8
esp_engine_spare,power_mw,24.8599
esp_engine_spare,setup_slack_ns,0.44387
esp_engine_spare,synth_cells,26492
esp_engine_spare,timed_endpoints,34358
esp_engine_spare,wire_length_um,2.18132e+06
