name,figure,value
frondelite_sf,bench_bireq_bisnp_cycles,4
frondelite_sf,bench_hit_latency_cycles,7
frondelite_sf,bench_miss_latency_cycles,7
frondelite_sf,bench_mixed_gbps,10.51
frondelite_sf,bench_write_gbps,57.61
frondelite_sf,cell_area_um2,13855.5
frondelite_sf,core_area_um2,49386
frondelite_sf,die_area_um2,51441.2
frondelite_sf,excepted_endpoints,480
frondelite_sf,exceptions,16
frondelite_sf,hold_slack_ns,0.009465
frondelite_sf,max_delays_ns,1.111
frondelite_sf,period_ns,1.111
frondelite_sf,power_mw,99.2045
frondelite_sf,setup_slack_ns,0.085931
frondelite_sf,synth_cells,66610
frondelite_sf,timed_endpoints,96008
frondelite_sf,wire_length_um,888646
