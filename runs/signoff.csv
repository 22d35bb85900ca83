name,figure,value
dpd_path,bench_throughput_msps,1228.8
dpd_path,cell_area_um2,6160.5
dpd_path,core_area_um2,9344.32
dpd_path,die_area_um2,9709.99
dpd_path,excepted_endpoints,84
dpd_path,exceptions,8
dpd_path,hold_slack_ns,0.007794
dpd_path,max_delays_ns,0.325
dpd_path,multicycles,3
dpd_path,period_ns,0.813802
dpd_path,power_mw,28.3753
dpd_path,setup_slack_ns,0.047976
dpd_path,synth_cells,40375
dpd_path,timed_endpoints,20696
dpd_path,wire_length_um,185165
stilbite_dpd,bench_gram_cycles,81950
stilbite_dpd,bench_throughput_msps,9830.4
stilbite_dpd,bench_workload_from_ns,5110
stilbite_dpd,bench_workload_to_ns,7721
stilbite_dpd,cell_area_um2,4137.99
stilbite_dpd,core_area_um2,115520
stilbite_dpd,die_area_um2,117806
stilbite_dpd,excepted_endpoints,5248
stilbite_dpd,exceptions,31
stilbite_dpd,hold_slack_ns,0.006964
stilbite_dpd,max_delays_ns,14.5578
stilbite_dpd,multicycles,10
stilbite_dpd,outline_aspect,1.58416
stilbite_dpd,period_ns,0.813802
stilbite_dpd,power_mw,303.47
stilbite_dpd,setup_slack_ns,0.132952
stilbite_dpd,synth_cells,25289
stilbite_dpd,timed_endpoints,16054
stilbite_dpd,wire_length_um,359294
stilbite_dpd_eco1,bench_gram_cycles,81950
stilbite_dpd_eco1,bench_throughput_msps,9830.4
stilbite_dpd_eco1,bench_workload_from_ns,5110
stilbite_dpd_eco1,bench_workload_to_ns,7721
stilbite_dpd_eco1,cell_area_um2,4082.12
stilbite_dpd_eco1,core_area_um2,115520
stilbite_dpd_eco1,die_area_um2,117806
stilbite_dpd_eco1,excepted_endpoints,5248
stilbite_dpd_eco1,exceptions,31
stilbite_dpd_eco1,hold_slack_ns,0.006711
stilbite_dpd_eco1,max_delays_ns,14.5578
stilbite_dpd_eco1,multicycles,10
stilbite_dpd_eco1,outline_aspect,1.58416
stilbite_dpd_eco1,period_ns,0.813802
stilbite_dpd_eco1,power_mw,304.274
stilbite_dpd_eco1,setup_slack_ns,0.158738
stilbite_dpd_eco1,synth_cells,25100
stilbite_dpd_eco1,timed_endpoints,16074
stilbite_dpd_eco1,wire_length_um,364346
