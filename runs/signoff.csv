name,figure,value
pbuf,bench_cells_per_cycle,0.998
pbuf,bench_cycles,4768
pbuf,bench_one_class_cells_per_cycle,0.8467
pbuf,bench_read_latency_cycles,4
pbuf,cell_area_um2,7924.32
pbuf,core_area_um2,62499.2
pbuf,die_area_um2,64686.2
pbuf,excepted_endpoints,0
pbuf,exceptions,2
pbuf,hold_slack_ns,-0.008
pbuf,period_ns,1.0667
pbuf,power_mw,178.008
pbuf,setup_slack_ns,0.010883
pbuf,synth_cells,52791
pbuf,timed_endpoints,42672
pbuf,wire_length_um,766189
