name,figure,value
skardu_sbd,bench_cycles,29456
skardu_sbd,bench_kernel_read_msps,30.69
skardu_sbd,bench_kernel_write_msps,30.27
skardu_sbd,bench_stream_end_ns,29456.5
skardu_sbd,bench_stream_start_ns,13997.4
skardu_sbd,bench_throughput_msps,31.25
skardu_sbd,bench_virus_cycles,19982
skardu_sbd,bench_virus_end_ns,19980.5
skardu_sbd,bench_virus_issue_cycles,5666
skardu_sbd,bench_virus_load_cycles,14141
skardu_sbd,bench_virus_start_ns,14314.5
skardu_sbd,bench_virus_window_cycles,5666
skardu_sbd,cell_area_um2,6055.79
skardu_sbd,core_area_um2,20612.6
skardu_sbd,die_area_um2,21499.1
skardu_sbd,excepted_endpoints,312
skardu_sbd,exceptions,28
skardu_sbd,hold_slack_ns,0.009636
skardu_sbd,max_delays_ns,1
skardu_sbd,period_ns,1
skardu_sbd,power_mw,58.3206
skardu_sbd,setup_slack_ns,0.034385
skardu_sbd,synth_cells,42010
skardu_sbd,timed_endpoints,23088
skardu_sbd,wire_length_um,244797
skardu_sbd_eco,bench_cycles,29456
skardu_sbd_eco,bench_kernel_read_msps,30.69
skardu_sbd_eco,bench_kernel_write_msps,30.27
skardu_sbd_eco,bench_stream_end_ns,29456.5
skardu_sbd_eco,bench_stream_start_ns,13997.4
skardu_sbd_eco,bench_throughput_msps,31.25
skardu_sbd_eco,bench_virus_cycles,19982
skardu_sbd_eco,bench_virus_end_ns,19980.5
skardu_sbd_eco,bench_virus_issue_cycles,5666
skardu_sbd_eco,bench_virus_load_cycles,14141
skardu_sbd_eco,bench_virus_start_ns,14314.5
skardu_sbd_eco,bench_virus_window_cycles,5666
skardu_sbd_eco,cell_area_um2,6055.79
skardu_sbd_eco,core_area_um2,20612.6
skardu_sbd_eco,die_area_um2,21499.1
skardu_sbd_eco,excepted_endpoints,312
skardu_sbd_eco,exceptions,28
skardu_sbd_eco,hold_slack_ns,0.009636
skardu_sbd_eco,max_delays_ns,1
skardu_sbd_eco,period_ns,1
skardu_sbd_eco,power_mw,58.3207
skardu_sbd_eco,setup_slack_ns,0.034385
skardu_sbd_eco,synth_cells,42021
skardu_sbd_eco,timed_endpoints,23092
skardu_sbd_eco,wire_length_um,244829
