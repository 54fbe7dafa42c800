name,figure,value
frondelite_sf,bench_bireq_bisnp_cycles,4
frondelite_sf,bench_hit_latency_cycles,7
frondelite_sf,bench_miss_latency_cycles,7
frondelite_sf,bench_mixed_gbps,10.51
frondelite_sf,bench_write_gbps,57.61
frondelite_sf,cell_area_um2,13899.3
frondelite_sf,core_area_um2,49386
frondelite_sf,die_area_um2,51441.2
frondelite_sf,excepted_endpoints,480
frondelite_sf,exceptions,16
frondelite_sf,hold_slack_ns,0.010952
frondelite_sf,max_delays_ns,1.111
frondelite_sf,period_ns,1.111
frondelite_sf,power_mw,55.7163
frondelite_sf,setup_slack_ns,0.159983
frondelite_sf,std_cell_power_mw,23.0406
frondelite_sf,synth_cells,65627
frondelite_sf,timed_endpoints,92474
frondelite_sf,wire_length_um,877957
frondelite_sf_1ghz,bench_bireq_bisnp_cycles,4
frondelite_sf_1ghz,bench_hit_latency_cycles,7
frondelite_sf_1ghz,bench_miss_latency_cycles,7
frondelite_sf_1ghz,bench_mixed_gbps,11.68
frondelite_sf_1ghz,bench_write_gbps,64
frondelite_sf_1ghz,cell_area_um2,13899.3
frondelite_sf_1ghz,core_area_um2,49386
frondelite_sf_1ghz,die_area_um2,51441.2
frondelite_sf_1ghz,excepted_endpoints,480
frondelite_sf_1ghz,exceptions,16
frondelite_sf_1ghz,hold_slack_ns,0.010952
frondelite_sf_1ghz,max_delays_ns,1
frondelite_sf_1ghz,period_ns,1
frondelite_sf_1ghz,power_mw,61.4444
frondelite_sf_1ghz,setup_slack_ns,0.048983
frondelite_sf_1ghz,std_cell_power_mw,25.3376
frondelite_sf_1ghz,synth_cells,65627
frondelite_sf_1ghz,timed_endpoints,92474
frondelite_sf_1ghz,wire_length_um,877957
frondelite_sf_eco,bench_bireq_bisnp_cycles,4
frondelite_sf_eco,bench_hit_latency_cycles,7
frondelite_sf_eco,bench_miss_latency_cycles,7
frondelite_sf_eco,bench_mixed_gbps,10.51
frondelite_sf_eco,bench_write_gbps,57.61
frondelite_sf_eco,cell_area_um2,14095.7
frondelite_sf_eco,core_area_um2,49386
frondelite_sf_eco,die_area_um2,51441.2
frondelite_sf_eco,excepted_endpoints,480
frondelite_sf_eco,exceptions,16
frondelite_sf_eco,hold_slack_ns,0.007924
frondelite_sf_eco,max_delays_ns,1.111
frondelite_sf_eco,period_ns,1.111
frondelite_sf_eco,power_mw,99.5854
frondelite_sf_eco,setup_slack_ns,0.150298
frondelite_sf_eco,synth_cells,67161
frondelite_sf_eco,timed_endpoints,96010
frondelite_sf_eco,wire_length_um,902004
frondelite_sf_eco_1ghz,bench_bireq_bisnp_cycles,4
frondelite_sf_eco_1ghz,bench_hit_latency_cycles,7
frondelite_sf_eco_1ghz,bench_miss_latency_cycles,7
frondelite_sf_eco_1ghz,bench_mixed_gbps,11.68
frondelite_sf_eco_1ghz,bench_write_gbps,64
frondelite_sf_eco_1ghz,cell_area_um2,14095.7
frondelite_sf_eco_1ghz,core_area_um2,49386
frondelite_sf_eco_1ghz,die_area_um2,51441.2
frondelite_sf_eco_1ghz,excepted_endpoints,480
frondelite_sf_eco_1ghz,exceptions,16
frondelite_sf_eco_1ghz,hold_slack_ns,0.007924
frondelite_sf_eco_1ghz,max_delays_ns,1
frondelite_sf_eco_1ghz,period_ns,1
frondelite_sf_eco_1ghz,power_mw,110.3
frondelite_sf_eco_1ghz,setup_slack_ns,0.039298
frondelite_sf_eco_1ghz,synth_cells,67161
frondelite_sf_eco_1ghz,timed_endpoints,96010
frondelite_sf_eco_1ghz,wire_length_um,902004
