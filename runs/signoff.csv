name,figure,value
pbuf,bench_cells_per_cycle,1
pbuf,bench_cycles,4750
pbuf,bench_one_class_cells_per_cycle,0.8662
pbuf,bench_read_latency_cycles,4
pbuf,cell_area_um2,8041.41
pbuf,core_area_um2,62499.2
pbuf,die_area_um2,64686.2
pbuf,excepted_endpoints,0
pbuf,exceptions,2
pbuf,hold_slack_ns,0.002629
pbuf,period_ns,1.0667
pbuf,power_mw,178.321
pbuf,setup_slack_ns,0.01009
pbuf,synth_cells,54492
pbuf,timed_endpoints,43944
pbuf,wire_length_um,771826
