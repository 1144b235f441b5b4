name,figure,value
dvt_chip,bench_cycles_per_segment,2242
dvt_chip,bench_dense_cycles_per_segment,2704
dvt_chip,bench_steady_end_ns,475043
dvt_chip,bench_steady_start_ns,114003
dvt_chip,cell_area_um2,832737
dvt_chip,core_area_um2,2.76333e+06
dvt_chip,die_area_um2,6.48142e+06
dvt_chip,excepted_endpoints,2146
dvt_chip,exceptions,28
dvt_chip,hold_slack_ns,0.069428
dvt_chip,max_delays_ns,48.474
dvt_chip,period_ns,8.474
dvt_chip,power_mw,54.0925
dvt_chip,setup_slack_ns,0.707286
dvt_chip,synth_cells,41108
dvt_chip,timed_endpoints,100888
dvt_chip,wire_length_um,2.4362e+06
dvt_chip-eco,bench_cycles_per_segment,2078
dvt_chip-eco,bench_dense_cycles_per_segment,2704
dvt_chip-eco,bench_steady_end_ns,441003
dvt_chip-eco,bench_steady_start_ns,106383
dvt_chip-eco,cell_area_um2,974832
dvt_chip-eco,core_area_um2,3.19551e+06
dvt_chip-eco,die_area_um2,7.00595e+06
dvt_chip-eco,excepted_endpoints,2142
dvt_chip-eco,exceptions,28
dvt_chip-eco,hold_slack_ns,0.052833
dvt_chip-eco,max_delays_ns,48.474
dvt_chip-eco,period_ns,8.474
dvt_chip-eco,power_mw,65.5549
dvt_chip-eco,setup_slack_ns,0.322525
dvt_chip-eco,synth_cells,48294
dvt_chip-eco,timed_endpoints,120419
dvt_chip-eco,wire_length_um,2.68051e+06
dvt_chip-eco12,bench_cycles_per_segment,2078
dvt_chip-eco12,bench_dense_cycles_per_segment,2704
dvt_chip-eco12,bench_steady_end_ns,441003
dvt_chip-eco12,bench_steady_start_ns,106383
dvt_chip-eco12,cell_area_um2,1.01868e+06
dvt_chip-eco12,core_area_um2,3.19551e+06
dvt_chip-eco12,die_area_um2,7.00595e+06
dvt_chip-eco12,excepted_endpoints,2182
dvt_chip-eco12,exceptions,28
dvt_chip-eco12,hold_slack_ns,0.069866
dvt_chip-eco12,max_delays_ns,48.474
dvt_chip-eco12,period_ns,8.474
dvt_chip-eco12,power_mw,67.4059
dvt_chip-eco12,setup_slack_ns,0.233379
dvt_chip-eco12,synth_cells,48784
dvt_chip-eco12,timed_endpoints,123594
dvt_chip-eco12,wire_length_um,2.90399e+06
