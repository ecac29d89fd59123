name,figure,value
comal_odc,bench_latency_core_cycles,22.2
comal_odc,bench_pixels_per_core_cycle,1
comal_odc,cell_area_um2,1.0276e+06
comal_odc,core_area_um2,3.41155e+06
comal_odc,die_area_um2,6.6564e+06
comal_odc,excepted_endpoints,10044
comal_odc,exceptions,27
comal_odc,hold_slack_ns,0.029456
comal_odc,max_delays_ns,8.333
comal_odc,period_ns,8.333
comal_odc,power_mw,168.412
comal_odc,setup_slack_ns,0.403475
comal_odc,synth_cells,109459
comal_odc,timed_endpoints,53775
comal_odc,wire_length_um,2.89022e+06
