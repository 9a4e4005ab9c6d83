name,figure,value
pme_part,bench_pipe_mpixels_per_s,942.6
pme_part,bench_stream_end_ns,34767
pme_part,bench_stream_start_ns,5.2
pme_part,cell_area_um2,3945.06
pme_part,core_area_um2,19657.1
pme_part,die_area_um2,20292
pme_part,excepted_endpoints,0
pme_part,exceptions,2
pme_part,hold_slack_ns,0.017335
pme_part,period_ns,0.943
pme_part,power_mw,44.1712
pme_part,setup_slack_ns,0.037453
pme_part,synth_cells,18007
pme_part,timed_endpoints,22756
pme_part,wire_length_um,116914
