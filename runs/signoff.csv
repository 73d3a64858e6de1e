name,figure,value
cgra_cluster,bench_bank_read_latency_cycles,8
cgra_cluster,bench_cycles,1744
cgra_cluster,bench_macs_per_cycle,16
cgra_cluster,bench_macs_per_pe_cycle,1
cgra_cluster,bench_neighbor_latency_cycles,1
cgra_cluster,bench_release_latency_cycles,2
cgra_cluster,bench_release_skew_cycles,0
cgra_cluster,cell_area_um2,215565
cgra_cluster,core_area_um2,329829
cgra_cluster,die_area_um2,334626
cgra_cluster,excepted_endpoints,2988
cgra_cluster,exceptions,18
cgra_cluster,hold_slack_ns,0.093083
cgra_cluster,max_delays_ns,10.759
cgra_cluster,period_ns,9.259
cgra_cluster,power_mw,12.2685
cgra_cluster,setup_slack_ns,0.160485
cgra_cluster,synth_cells,19801
cgra_cluster,timed_endpoints,15922
cgra_cluster,wire_length_um,860708
cgra_cluster_eco,bench_bank_read_latency_cycles,8
cgra_cluster_eco,bench_cycles,1744
cgra_cluster_eco,bench_macs_per_cycle,16
cgra_cluster_eco,bench_macs_per_pe_cycle,1
cgra_cluster_eco,bench_neighbor_latency_cycles,1
cgra_cluster_eco,bench_release_latency_cycles,2
cgra_cluster_eco,bench_release_skew_cycles,0
cgra_cluster_eco,cell_area_um2,217247
cgra_cluster_eco,core_area_um2,329829
cgra_cluster_eco,die_area_um2,334626
cgra_cluster_eco,excepted_endpoints,3016
cgra_cluster_eco,exceptions,18
cgra_cluster_eco,hold_slack_ns,0.100585
cgra_cluster_eco,max_delays_ns,10.759
cgra_cluster_eco,period_ns,9.259
cgra_cluster_eco,power_mw,12.711
cgra_cluster_eco,setup_slack_ns,0.11687
cgra_cluster_eco,synth_cells,19801
cgra_cluster_eco,timed_endpoints,15936
cgra_cluster_eco,wire_length_um,878508
inola_cgra,bench_bank_read_latency_cycles,8
inola_cgra,bench_cycles,1744
inola_cgra,bench_macs_per_cycle,16
inola_cgra,bench_macs_per_pe_cycle,1
inola_cgra,bench_neighbor_latency_cycles,1
inola_cgra,bench_release_latency_cycles,2
inola_cgra,bench_release_skew_cycles,0
inola_cgra,cell_area_um2,242635
inola_cgra,core_area_um2,5.69399e+06
inola_cgra,die_area_um2,5.72259e+06
inola_cgra,excepted_endpoints,1878
inola_cgra,exceptions,18
inola_cgra,hold_slack_ns,0.091244
inola_cgra,max_delays_ns,9.259
inola_cgra,period_ns,9.259
inola_cgra,power_mw,122.389
inola_cgra,setup_slack_ns,0
inola_cgra,synth_cells,9121
inola_cgra,timed_endpoints,16198
inola_cgra,wire_length_um,2.69487e+06
inola_cgra_eco,bench_bank_read_latency_cycles,8
inola_cgra_eco,bench_cycles,1744
inola_cgra_eco,bench_macs_per_cycle,16
inola_cgra_eco,bench_macs_per_pe_cycle,1
inola_cgra_eco,bench_neighbor_latency_cycles,1
inola_cgra_eco,bench_release_latency_cycles,2
inola_cgra_eco,bench_release_skew_cycles,0
inola_cgra_eco,cell_area_um2,244219
inola_cgra_eco,core_area_um2,5.69399e+06
inola_cgra_eco,die_area_um2,5.72259e+06
inola_cgra_eco,excepted_endpoints,1878
inola_cgra_eco,exceptions,18
inola_cgra_eco,hold_slack_ns,0.095642
inola_cgra_eco,max_delays_ns,9.259
inola_cgra_eco,period_ns,9.259
inola_cgra_eco,power_mw,123.686
inola_cgra_eco,setup_slack_ns,0
inola_cgra_eco,synth_cells,9163
inola_cgra_eco,timed_endpoints,16182
inola_cgra_eco,wire_length_um,2.59695e+06
