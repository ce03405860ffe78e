name,figure,value
npe_slice,bench_idle_end_ns,6860.2
npe_slice,bench_idle_start_ns,3332.2
npe_slice,bench_latency_cycles,20
npe_slice,bench_load25_end_ns,12138.7
npe_slice,bench_load25_start_ns,8335.5
npe_slice,bench_sustained_ambiguous,311
npe_slice,bench_sustained_cycles,1909
npe_slice,bench_sustained_fields,1600
npe_slice,bench_workload_end_ns,10876.8
npe_slice,bench_workload_start_ns,8633
npe_slice,cell_area_um2,10075.8
npe_slice,core_area_um2,36937.6
npe_slice,die_area_um2,39214.4
npe_slice,excepted_endpoints,2996
npe_slice,exceptions,18
npe_slice,hold_slack_ns,0.005333
npe_slice,max_delays_ns,11.176
npe_slice,period_ns,1.176
npe_slice,power_mw,21.6604
npe_slice,setup_slack_ns,0.000588
npe_slice,sustained_excess_cycles,-2
npe_slice,synth_cells,64681
npe_slice,timed_endpoints,40750
npe_slice,wire_length_um,515819
