name,figure,value
esp_engine,bench_cycles_per_packet,6.97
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
esp_engine,cell_area_um2,612618
esp_engine,core_area_um2,1.07177e+06
esp_engine,die_area_um2,1.09166e+06
esp_engine,excepted_endpoints,0
esp_engine,exceptions,4
esp_engine,hold_slack_ns,0.083007
esp_engine,period_ns,8
esp_engine,power_mw,24.8511
esp_engine,setup_slack_ns,0.356558
esp_engine,synth_cells,26344
esp_engine,timed_endpoints,34376
esp_engine,wire_length_um,2.17404e+06
