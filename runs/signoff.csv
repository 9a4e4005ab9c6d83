name,figure,value
pme_part,bench_pipe_mpixels_per_s,942.6
pme_part,bench_stream_end_ns,34767
pme_part,bench_stream_start_ns,5.2
pme_part,cell_area_um2,3349.64
pme_part,core_area_um2,18575
pme_part,die_area_um2,19198.4
pme_part,excepted_endpoints,0
pme_part,exceptions,2
pme_part,hold_slack_ns,0.012059
pme_part,period_ns,0.943
pme_part,power_mw,43.8286
pme_part,setup_slack_ns,0.050894
pme_part,synth_cells,18147
pme_part,timed_endpoints,22832
pme_part,wire_length_um,121250
pme_top,bench_pipe_mpixels_per_s,942.6
pme_top,bench_stream_end_ns,34937.7
pme_top,bench_stream_start_ns,169.3
pme_top,cell_area_um2,1553.29
pme_top,core_area_um2,259806
pme_top,die_area_um2,262086
pme_top,excepted_endpoints,2700
pme_top,exceptions,18
pme_top,hold_slack_ns,0.008818
pme_top,max_delays_ns,15.943
pme_top,period_ns,0.943
pme_top,power_mw,358.805
pme_top,setup_slack_ns,0.042852
pme_top,synth_cells,8062
pme_top,timed_endpoints,11487
pme_top,wire_length_um,178701
