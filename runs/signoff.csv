name,figure,value
dvt_chip,bench_cycles_per_segment,2078
dvt_chip,bench_dense_cycles_per_segment,2705
dvt_chip,bench_steady_end_ns,440923
dvt_chip,bench_steady_start_ns,106283
dvt_chip,cell_area_um2,969635
dvt_chip,core_area_um2,3.19551e+06
dvt_chip,die_area_um2,7.00595e+06
dvt_chip,excepted_endpoints,2092
dvt_chip,exceptions,28
dvt_chip,hold_slack_ns,0.058776
dvt_chip,max_delays_ns,48.474
dvt_chip,period_ns,8.474
dvt_chip,power_mw,65.4748
dvt_chip,setup_slack_ns,0.22143
dvt_chip,synth_cells,48194
dvt_chip,timed_endpoints,120225
dvt_chip,wire_length_um,2.67036e+06
