name,figure,value
pme_part,bench_pipe_mpixels_per_s,942.6
pme_part,bench_stream_end_ns,34767
pme_part,bench_stream_start_ns,5.2
pme_part,cell_area_um2,3751.03
pme_part,core_area_um2,19381.8
pme_part,die_area_um2,20018.6
pme_part,excepted_endpoints,0
pme_part,exceptions,2
pme_part,hold_slack_ns,0.010785
pme_part,period_ns,0.943
pme_part,power_mw,44.9446
pme_part,setup_slack_ns,0.040272
pme_part,synth_cells,20529
pme_part,timed_endpoints,24944
pme_part,wire_length_um,137760
pme_top,bench_pipe_mpixels_per_s,942.6
pme_top,bench_stream_end_ns,34937.7
pme_top,bench_stream_start_ns,169.3
pme_top,cell_area_um2,1565.4
pme_top,core_area_um2,280111
pme_top,die_area_um2,282534
pme_top,excepted_endpoints,2700
pme_top,exceptions,18
pme_top,hold_slack_ns,0.009183
pme_top,max_delays_ns,15.943
pme_top,period_ns,0.943
pme_top,power_mw,367.392
pme_top,setup_slack_ns,0.044625
pme_top,synth_cells,8425
pme_top,timed_endpoints,11535
pme_top,wire_length_um,174774
