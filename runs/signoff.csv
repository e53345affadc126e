name,figure,value
gavle_l2,bench_mem_fill_beats_per_kcycle,1000
gavle_l2,bench_mem_victim_beats_per_kcycle,998
gavle_l2,bench_read_hit_latency_cycles,7
gavle_l2,bench_xbar_read_beats_per_kcycle,1000
gavle_l2,bench_xbar_write_beats_per_kcycle,1000
gavle_l2,cell_area_um2,20810.4
gavle_l2,core_area_um2,74878.4
gavle_l2,die_area_um2,76098
gavle_l2,excepted_endpoints,556
gavle_l2,exceptions,16
gavle_l2,hold_slack_ns,0.021519
gavle_l2,max_delays_ns,1.5
gavle_l2,period_ns,1
gavle_l2,power_mw,157.615
gavle_l2,setup_slack_ns,0.046185
gavle_l2,synth_cells,98913
gavle_l2,timed_endpoints,115196
gavle_l2,wire_length_um,1.69712e+06
gavle_l2-1100,bench_mem_fill_beats_per_kcycle,1000
gavle_l2-1100,bench_mem_victim_beats_per_kcycle,998
gavle_l2-1100,bench_read_hit_latency_cycles,7
gavle_l2-1100,bench_xbar_read_beats_per_kcycle,1000
gavle_l2-1100,bench_xbar_write_beats_per_kcycle,1000
gavle_l2-1100,cell_area_um2,21504.9
gavle_l2-1100,core_area_um2,74878.4
gavle_l2-1100,die_area_um2,76098
gavle_l2-1100,excepted_endpoints,556
gavle_l2-1100,exceptions,16
gavle_l2-1100,hold_slack_ns,0.020717
gavle_l2-1100,max_delays_ns,2.409
gavle_l2-1100,period_ns,0.909
gavle_l2-1100,power_mw,175.464
gavle_l2-1100,setup_slack_ns,0.019646
gavle_l2-1100,synth_cells,98913
gavle_l2-1100,timed_endpoints,115196
gavle_l2-1100,wire_length_um,1.73284e+06
gavle_l2-eco,bench_mem_fill_beats_per_kcycle,1000
gavle_l2-eco,bench_mem_victim_beats_per_kcycle,999
gavle_l2-eco,bench_read_hit_latency_cycles,7
gavle_l2-eco,bench_xbar_read_beats_per_kcycle,1000
gavle_l2-eco,bench_xbar_write_beats_per_kcycle,1000
gavle_l2-eco,cell_area_um2,20835.3
gavle_l2-eco,core_area_um2,74878.4
gavle_l2-eco,die_area_um2,76098
gavle_l2-eco,excepted_endpoints,568
gavle_l2-eco,exceptions,16
gavle_l2-eco,hold_slack_ns,0.021519
gavle_l2-eco,max_delays_ns,1.5
gavle_l2-eco,period_ns,1
gavle_l2-eco,power_mw,157.635
gavle_l2-eco,setup_slack_ns,0.046398
gavle_l2-eco,synth_cells,99161
gavle_l2-eco,timed_endpoints,115248
gavle_l2-eco,wire_length_um,1.70095e+06
