name,figure,value
compare_engine,bench_latency_cycles,15
compare_engine,bench_pixels_per_cycle,4
compare_engine,cell_area_um2,1.47787e+06
compare_engine,core_area_um2,3.80603e+06
compare_engine,die_area_um2,3.92903e+06
compare_engine,excepted_endpoints,1676
compare_engine,exceptions,13
compare_engine,hold_slack_ns,0.028372
compare_engine,latency_spread_cycles,0
compare_engine,max_delays_ns,7.843
compare_engine,period_ns,7.843
compare_engine,power_mw,63.4501
compare_engine,setup_slack_ns,0.275507
compare_engine,synth_cells,82825
compare_engine,timed_endpoints,50977
compare_engine,wire_length_um,4.93367e+06
compare_engine_140,bench_latency_cycles,15
compare_engine_140,bench_pixels_per_cycle,4
compare_engine_140,cell_area_um2,1.48208e+06
compare_engine_140,core_area_um2,3.80603e+06
compare_engine_140,die_area_um2,3.92903e+06
compare_engine_140,excepted_endpoints,1676
compare_engine_140,exceptions,13
compare_engine_140,hold_slack_ns,0.071311
compare_engine_140,latency_spread_cycles,0
compare_engine_140,max_delays_ns,7.142
compare_engine_140,period_ns,7.142
compare_engine_140,power_mw,65.8093
compare_engine_140,setup_slack_ns,0.074663
compare_engine_140,synth_cells,83455
compare_engine_140,timed_endpoints,50977
compare_engine_140,wire_length_um,5.02431e+06
compare_engine_bad_pixel,bench_latency_cycles,15
compare_engine_bad_pixel,bench_pixels_per_cycle,4
compare_engine_bad_pixel,cell_area_um2,1.49592e+06
compare_engine_bad_pixel,core_area_um2,3.41327e+06
compare_engine_bad_pixel,die_area_um2,3.53139e+06
compare_engine_bad_pixel,excepted_endpoints,1676
compare_engine_bad_pixel,exceptions,13
compare_engine_bad_pixel,hold_slack_ns,0.077546
compare_engine_bad_pixel,latency_spread_cycles,0
compare_engine_bad_pixel,max_delays_ns,7.843
compare_engine_bad_pixel,period_ns,7.843
compare_engine_bad_pixel,power_mw,63.1304
compare_engine_bad_pixel,setup_slack_ns,0.341356
compare_engine_bad_pixel,synth_cells,83038
compare_engine_bad_pixel,timed_endpoints,51005
compare_engine_bad_pixel,wire_length_um,4.95295e+06
compare_engine_care_mask,bench_latency_cycles,15
compare_engine_care_mask,bench_pixels_per_cycle,4
compare_engine_care_mask,cell_area_um2,1.48733e+06
compare_engine_care_mask,core_area_um2,3.80603e+06
compare_engine_care_mask,die_area_um2,3.92903e+06
compare_engine_care_mask,excepted_endpoints,1676
compare_engine_care_mask,exceptions,13
compare_engine_care_mask,hold_slack_ns,0.071524
compare_engine_care_mask,latency_spread_cycles,0
compare_engine_care_mask,max_delays_ns,7.843
compare_engine_care_mask,period_ns,7.843
compare_engine_care_mask,power_mw,63.9307
compare_engine_care_mask,setup_slack_ns,0.227761
compare_engine_care_mask,synth_cells,82942
compare_engine_care_mask,timed_endpoints,50977
compare_engine_care_mask,wire_length_um,4.91661e+06
compare_engine_compact,bench_latency_cycles,15
compare_engine_compact,bench_pixels_per_cycle,4
compare_engine_compact,cell_area_um2,1.47687e+06
compare_engine_compact,core_area_um2,3.41327e+06
compare_engine_compact,die_area_um2,3.53139e+06
compare_engine_compact,excepted_endpoints,1676
compare_engine_compact,exceptions,13
compare_engine_compact,hold_slack_ns,0.057889
compare_engine_compact,latency_spread_cycles,0
compare_engine_compact,max_delays_ns,7.843
compare_engine_compact,period_ns,7.843
compare_engine_compact,power_mw,62.4335
compare_engine_compact,setup_slack_ns,0.3862
compare_engine_compact,synth_cells,82942
compare_engine_compact,timed_endpoints,50977
compare_engine_compact,wire_length_um,4.95278e+06
compare_engine_handshake,bench_latency_cycles,15
compare_engine_handshake,bench_pixels_per_cycle,4
compare_engine_handshake,cell_area_um2,1.45228e+06
compare_engine_handshake,core_area_um2,3.41327e+06
compare_engine_handshake,die_area_um2,3.53139e+06
compare_engine_handshake,excepted_endpoints,1680
compare_engine_handshake,exceptions,13
compare_engine_handshake,hold_slack_ns,0.08154
compare_engine_handshake,latency_spread_cycles,0
compare_engine_handshake,max_delays_ns,7.843
compare_engine_handshake,period_ns,7.843
compare_engine_handshake,power_mw,33.0648
compare_engine_handshake,setup_slack_ns,0.305572
compare_engine_handshake,synth_cells,76798
compare_engine_handshake,timed_endpoints,51282
compare_engine_handshake,wire_length_um,4.75996e+06
compare_engine_low_power,bench_latency_cycles,15
compare_engine_low_power,bench_pixels_per_cycle,4
compare_engine_low_power,cell_area_um2,1.45421e+06
compare_engine_low_power,core_area_um2,3.41327e+06
compare_engine_low_power,die_area_um2,3.53139e+06
compare_engine_low_power,excepted_endpoints,1676
compare_engine_low_power,exceptions,13
compare_engine_low_power,hold_slack_ns,0.088577
compare_engine_low_power,latency_spread_cycles,0
compare_engine_low_power,max_delays_ns,7.843
compare_engine_low_power,period_ns,7.843
compare_engine_low_power,power_mw,33.2218
compare_engine_low_power,setup_slack_ns,0.278968
compare_engine_low_power,synth_cells,76660
compare_engine_low_power,timed_endpoints,51254
compare_engine_low_power,wire_length_um,4.78797e+06
compare_engine_spare,bench_latency_cycles,15
compare_engine_spare,bench_pixels_per_cycle,4
compare_engine_spare,cell_area_um2,1.49592e+06
compare_engine_spare,core_area_um2,3.41327e+06
compare_engine_spare,die_area_um2,3.53139e+06
compare_engine_spare,excepted_endpoints,1676
compare_engine_spare,exceptions,13
compare_engine_spare,hold_slack_ns,0.077547
compare_engine_spare,latency_spread_cycles,0
compare_engine_spare,max_delays_ns,7.843
compare_engine_spare,period_ns,7.843
compare_engine_spare,power_mw,63.0833
compare_engine_spare,setup_slack_ns,0.344544
compare_engine_spare,synth_cells,82942
compare_engine_spare,timed_endpoints,50977
compare_engine_spare,wire_length_um,4.93056e+06
