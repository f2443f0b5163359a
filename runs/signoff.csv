name,figure,value
umtata_rpi,bench_add_interval_cycles,4
umtata_rpi,bench_cycles,43035
umtata_rpi,bench_retail_interval_cycles,20
umtata_rpi,bench_retail_latency_max_cycles,14
umtata_rpi,bench_retail_latency_min_cycles,14
umtata_rpi,cell_area_um2,8256.61
umtata_rpi,core_area_um2,26538.9
umtata_rpi,die_area_um2,27824.9
umtata_rpi,excepted_endpoints,24
umtata_rpi,exceptions,6
umtata_rpi,hold_slack_ns,0.015653
umtata_rpi,max_delays_ns,1.111
umtata_rpi,period_ns,1.111
umtata_rpi,power_mw,49.9955
umtata_rpi,retail_latency_spread_cycles,0
umtata_rpi,setup_slack_ns,0.061877
umtata_rpi,synth_cells,46626
umtata_rpi,timed_endpoints,48768
umtata_rpi,wire_length_um,385986
umtata_rpi_1ghz,bench_add_interval_cycles,4
umtata_rpi_1ghz,bench_cycles,43035
umtata_rpi_1ghz,bench_retail_interval_cycles,20
umtata_rpi_1ghz,bench_retail_latency_max_cycles,14
umtata_rpi_1ghz,bench_retail_latency_min_cycles,14
umtata_rpi_1ghz,bench_suspend_add_interval_cycles,4
umtata_rpi_1ghz,bench_suspend_retail_interval_cycles,20
umtata_rpi_1ghz,cell_area_um2,8385.21
umtata_rpi_1ghz,core_area_um2,26538.9
umtata_rpi_1ghz,die_area_um2,27824.9
umtata_rpi_1ghz,excepted_endpoints,24
umtata_rpi_1ghz,exceptions,6
umtata_rpi_1ghz,hold_slack_ns,0.010487
umtata_rpi_1ghz,max_delays_ns,2.111
umtata_rpi_1ghz,period_ns,1
umtata_rpi_1ghz,power_mw,53.8867
umtata_rpi_1ghz,retail_latency_spread_cycles,0
umtata_rpi_1ghz,setup_slack_ns,0.045604
umtata_rpi_1ghz,synth_cells,47105
umtata_rpi_1ghz,timed_endpoints,48844
umtata_rpi_1ghz,wire_length_um,393977
umtata_rpi_1ghz_metal,bench_add_interval_cycles,4
umtata_rpi_1ghz_metal,bench_cycles,43035
umtata_rpi_1ghz_metal,bench_retail_interval_cycles,20
umtata_rpi_1ghz_metal,bench_retail_latency_max_cycles,14
umtata_rpi_1ghz_metal,bench_retail_latency_min_cycles,14
umtata_rpi_1ghz_metal,bench_suspend_add_interval_cycles,4
umtata_rpi_1ghz_metal,bench_suspend_retail_interval_cycles,20
umtata_rpi_1ghz_metal,cell_area_um2,8522.97
umtata_rpi_1ghz_metal,core_area_um2,26538.9
umtata_rpi_1ghz_metal,die_area_um2,27824.9
umtata_rpi_1ghz_metal,excepted_endpoints,24
umtata_rpi_1ghz_metal,exceptions,6
umtata_rpi_1ghz_metal,hold_slack_ns,0.010128
umtata_rpi_1ghz_metal,max_delays_ns,2.111
umtata_rpi_1ghz_metal,period_ns,1
umtata_rpi_1ghz_metal,power_mw,54.1013
umtata_rpi_1ghz_metal,retail_latency_spread_cycles,0
umtata_rpi_1ghz_metal,setup_slack_ns,0.048354
umtata_rpi_1ghz_metal,synth_cells,47292
umtata_rpi_1ghz_metal,timed_endpoints,48856
umtata_rpi_1ghz_metal,wire_length_um,395540
umtata_rpi_1ghz_reset,bench_add_interval_cycles,4
umtata_rpi_1ghz_reset,bench_cycles,43075
umtata_rpi_1ghz_reset,bench_retail_interval_cycles,20
umtata_rpi_1ghz_reset,bench_retail_latency_max_cycles,14
umtata_rpi_1ghz_reset,bench_retail_latency_min_cycles,14
umtata_rpi_1ghz_reset,bench_suspend_add_interval_cycles,4
umtata_rpi_1ghz_reset,bench_suspend_retail_interval_cycles,20
umtata_rpi_1ghz_reset,cell_area_um2,8497.15
umtata_rpi_1ghz_reset,core_area_um2,26538.9
umtata_rpi_1ghz_reset,die_area_um2,27824.9
umtata_rpi_1ghz_reset,excepted_endpoints,24
umtata_rpi_1ghz_reset,exceptions,6
umtata_rpi_1ghz_reset,hold_slack_ns,0.007976
umtata_rpi_1ghz_reset,max_delays_ns,2.111
umtata_rpi_1ghz_reset,period_ns,1
umtata_rpi_1ghz_reset,power_mw,54.07
umtata_rpi_1ghz_reset,retail_latency_spread_cycles,0
umtata_rpi_1ghz_reset,setup_slack_ns,0.042884
umtata_rpi_1ghz_reset,synth_cells,46891
umtata_rpi_1ghz_reset,timed_endpoints,48864
umtata_rpi_1ghz_reset,wire_length_um,391865
umtata_rpi_1ghz_spare,bench_add_interval_cycles,4
umtata_rpi_1ghz_spare,bench_cycles,43035
umtata_rpi_1ghz_spare,bench_retail_interval_cycles,20
umtata_rpi_1ghz_spare,bench_retail_latency_max_cycles,14
umtata_rpi_1ghz_spare,bench_retail_latency_min_cycles,14
umtata_rpi_1ghz_spare,bench_suspend_add_interval_cycles,4
umtata_rpi_1ghz_spare,bench_suspend_retail_interval_cycles,20
umtata_rpi_1ghz_spare,cell_area_um2,8522.97
umtata_rpi_1ghz_spare,core_area_um2,26538.9
umtata_rpi_1ghz_spare,die_area_um2,27824.9
umtata_rpi_1ghz_spare,excepted_endpoints,24
umtata_rpi_1ghz_spare,exceptions,6
umtata_rpi_1ghz_spare,hold_slack_ns,0.011081
umtata_rpi_1ghz_spare,max_delays_ns,2.111
umtata_rpi_1ghz_spare,period_ns,1
umtata_rpi_1ghz_spare,power_mw,54.0995
umtata_rpi_1ghz_spare,retail_latency_spread_cycles,0
umtata_rpi_1ghz_spare,setup_slack_ns,0.05
umtata_rpi_1ghz_spare,synth_cells,47105
umtata_rpi_1ghz_spare,timed_endpoints,48844
umtata_rpi_1ghz_spare,wire_length_um,395097
umtata_rpi_suspend,bench_add_interval_cycles,4
umtata_rpi_suspend,bench_cycles,43035
umtata_rpi_suspend,bench_retail_interval_cycles,20
umtata_rpi_suspend,bench_retail_latency_max_cycles,14
umtata_rpi_suspend,bench_retail_latency_min_cycles,14
umtata_rpi_suspend,bench_suspend_add_interval_cycles,4
umtata_rpi_suspend,bench_suspend_retail_interval_cycles,20
umtata_rpi_suspend,cell_area_um2,8323.34
umtata_rpi_suspend,core_area_um2,26538.9
umtata_rpi_suspend,die_area_um2,27824.9
umtata_rpi_suspend,excepted_endpoints,24
umtata_rpi_suspend,exceptions,6
umtata_rpi_suspend,hold_slack_ns,0.015915
umtata_rpi_suspend,max_delays_ns,1.111
umtata_rpi_suspend,period_ns,1.111
umtata_rpi_suspend,power_mw,50.0711
umtata_rpi_suspend,retail_latency_spread_cycles,0
umtata_rpi_suspend,setup_slack_ns,0.026743
umtata_rpi_suspend,synth_cells,46707
umtata_rpi_suspend,timed_endpoints,48844
umtata_rpi_suspend,wire_length_um,399767
