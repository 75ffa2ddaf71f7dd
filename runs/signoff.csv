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
skardu_sbd,cell_area_um2,6500.9
skardu_sbd,core_area_um2,20612.6
skardu_sbd,die_area_um2,21499.1
skardu_sbd,excepted_endpoints,312
skardu_sbd,exceptions,28
skardu_sbd,hold_slack_ns,0.009179
skardu_sbd,max_delays_ns,0.8
skardu_sbd,period_ns,1
skardu_sbd,power_mw,59.4087
skardu_sbd,setup_slack_ns,0.227048
skardu_sbd,synth_cells,46016
skardu_sbd,timed_endpoints,23416
skardu_sbd,wire_length_um,268184
skardu_sbd4,bench_cycles,25616
skardu_sbd4,bench_kernel_read_msps,40.8
skardu_sbd4,bench_kernel_write_msps,40.78
skardu_sbd4,bench_stream_end_ns,25616.5
skardu_sbd4,bench_stream_start_ns,13997.4
skardu_sbd4,bench_throughput_msps,41.67
skardu_sbd4,bench_virus_cycles,19982
skardu_sbd4,bench_virus_end_ns,19980.5
skardu_sbd4,bench_virus_issue_cycles,5674
skardu_sbd4,bench_virus_load_cycles,14133
skardu_sbd4,bench_virus_start_ns,14306.5
skardu_sbd4,bench_virus_window_cycles,5674
skardu_sbd4,cell_area_um2,8231.84
skardu_sbd4,core_area_um2,24748.7
skardu_sbd4,die_area_um2,25719.1
skardu_sbd4,excepted_endpoints,312
skardu_sbd4,exceptions,28
skardu_sbd4,hold_slack_ns,0.009774
skardu_sbd4,max_delays_ns,0.8
skardu_sbd4,period_ns,1
skardu_sbd4,power_mw,77.7406
skardu_sbd4,setup_slack_ns,0.04018
skardu_sbd4,synth_cells,59092
skardu_sbd4,timed_endpoints,28328
skardu_sbd4,wire_length_um,353688
skardu_sbd_1g25,bench_cycles,31024
skardu_sbd_1g25,bench_kernel_read_msps,38.44
skardu_sbd_1g25,bench_kernel_write_msps,38.22
skardu_sbd_1g25,bench_stream_end_ns,24819.6
skardu_sbd_1g25,bench_stream_start_ns,12452.6
skardu_sbd_1g25,bench_throughput_msps,39.06
skardu_sbd_1g25,bench_virus_cycles,19982
skardu_sbd_1g25,bench_virus_end_ns,15984.4
skardu_sbd_1g25,bench_virus_issue_cycles,3113
skardu_sbd_1g25,bench_virus_load_cycles,16659
skardu_sbd_1g25,bench_virus_start_ns,13494
skardu_sbd_1g25,bench_virus_window_cycles,3113
skardu_sbd_1g25,cell_area_um2,6500.9
skardu_sbd_1g25,core_area_um2,20612.6
skardu_sbd_1g25,die_area_um2,21499.1
skardu_sbd_1g25,excepted_endpoints,312
skardu_sbd_1g25,exceptions,28
skardu_sbd_1g25,hold_slack_ns,0.009179
skardu_sbd_1g25,max_delays_ns,0.8
skardu_sbd_1g25,period_ns,0.8
skardu_sbd_1g25,power_mw,74.2157
skardu_sbd_1g25,setup_slack_ns,0.027048
skardu_sbd_1g25,synth_cells,46016
skardu_sbd_1g25,timed_endpoints,23416
skardu_sbd_1g25,wire_length_um,268184
