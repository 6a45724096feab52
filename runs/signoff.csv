name,figure,value
pbuf,bench_cells_per_cycle,1
pbuf,bench_cycles,4750
pbuf,bench_one_class_cells_per_cycle,0.8662
pbuf,bench_read_latency_cycles,4
pbuf,cell_area_um2,7951.9
pbuf,core_area_um2,62499.2
pbuf,die_area_um2,64686.2
pbuf,excepted_endpoints,0
pbuf,exceptions,2
pbuf,hold_slack_ns,0.005121
pbuf,period_ns,1.0667
pbuf,power_mw,172.586
pbuf,setup_slack_ns,0.037898
pbuf,synth_cells,54389
pbuf,timed_endpoints,43944
pbuf,wire_length_um,761491
pbuf_eco,bench_cells_per_cycle,1
pbuf_eco,bench_cycles,4762
pbuf_eco,bench_one_class_cells_per_cycle,0.8609
pbuf_eco,bench_read_latency_cycles,4
pbuf_eco,cell_area_um2,7958.68
pbuf_eco,core_area_um2,62499.2
pbuf_eco,die_area_um2,64686.2
pbuf_eco,eco_cells_changed,59
pbuf_eco,excepted_endpoints,0
pbuf_eco,exceptions,2
pbuf_eco,hold_slack_ns,0.004823
pbuf_eco,period_ns,1.0667
pbuf_eco,power_mw,172.613
pbuf_eco,setup_slack_ns,0.037871
pbuf_eco,synth_cells,54472
pbuf_eco,timed_endpoints,43948
pbuf_eco,wire_length_um,762398
