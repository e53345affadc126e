name,figure,value
gavle_l2,bench_mem_fill_beats_per_kcycle,1000
gavle_l2,bench_mem_victim_beats_per_kcycle,998
gavle_l2,bench_read_hit_latency_cycles,7
gavle_l2,bench_xbar_read_beats_per_kcycle,1000
gavle_l2,bench_xbar_write_beats_per_kcycle,1000
gavle_l2,cell_area_um2,19939.5
gavle_l2,core_area_um2,74878.4
gavle_l2,die_area_um2,76098
gavle_l2,excepted_endpoints,556
gavle_l2,exceptions,16
gavle_l2,hold_slack_ns,0.005376
gavle_l2,max_delays_ns,1.5
gavle_l2,period_ns,1
gavle_l2,power_mw,155.17
gavle_l2,setup_slack_ns,0.014449
gavle_l2,synth_cells,99558
gavle_l2,timed_endpoints,114296
gavle_l2,wire_length_um,1.70266e+06
