name,figure,value
hiz,bench_cycles,6525
hiz,bench_latency_cycles,10
hiz,bench_pixels_per_cycle,256
hiz,bench_window_end_ns,6444
hiz,bench_window_start_ns,301
hiz,cell_area_um2,3242.96
hiz,core_area_um2,169916
hiz,die_area_um2,170552
hiz,excepted_endpoints,8
hiz,exceptions,6
hiz,hold_slack_ns,0.006491
hiz,max_delays_ns,1
hiz,period_ns,1
hiz,power_mw,146.201
hiz,setup_slack_ns,0.016116
hiz,synth_cells,14627
hiz,timed_endpoints,22066
hiz,wire_length_um,358634
hiz_partition,bench_cycles,6525
hiz_partition,bench_latency_cycles,10
hiz_partition,bench_pixels_per_cycle,256
hiz_partition,bench_window_end_ns,6444
hiz_partition,bench_window_start_ns,301
hiz_partition,cell_area_um2,5510.22
hiz_partition,core_area_um2,15559.4
hiz_partition,die_area_um2,15830.9
hiz_partition,excepted_endpoints,0
hiz_partition,exceptions,2
hiz_partition,hold_slack_ns,0.00932
hiz_partition,period_ns,1
hiz_partition,power_mw,16.678
hiz_partition,setup_slack_ns,0.030304
hiz_partition,synth_cells,41169
hiz_partition,timed_endpoints,15590
hiz_partition,wire_length_um,478796
