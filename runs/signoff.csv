name,figure,value
atc,bench_hit_latency_cycles,6
atc,bench_lookup_rate_pct,100
atc,bench_miss_rate_pct,100
atc,bench_window_end_ns,11295
atc,bench_window_start_ns,9520
atc,cell_area_um2,14078.6
atc,core_area_um2,50443.1
atc,die_area_um2,51487.8
atc,excepted_endpoints,9805
atc,exceptions,22
atc,hold_slack_ns,0.002306
atc,max_delays_ns,28.3889
atc,period_ns,0.888889
atc,power_mw,52.6558
atc,setup_slack_ns,0.00305
atc,synth_cells,92528
atc,timed_endpoints,151582
atc,wire_length_um,903133
