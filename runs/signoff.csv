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
skardu_sbd,cell_area_um2,6513.02
skardu_sbd,core_area_um2,20612.6
skardu_sbd,die_area_um2,21499.1
skardu_sbd,excepted_endpoints,312
skardu_sbd,exceptions,28
skardu_sbd,hold_slack_ns,0.008681
skardu_sbd,max_delays_ns,0.8
skardu_sbd,period_ns,1
skardu_sbd,power_mw,59.3689
skardu_sbd,setup_slack_ns,0.237674
skardu_sbd,synth_cells,46342
skardu_sbd,timed_endpoints,23416
skardu_sbd,wire_length_um,269490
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
skardu_sbd_1g25,cell_area_um2,6513.02
skardu_sbd_1g25,core_area_um2,20612.6
skardu_sbd_1g25,die_area_um2,21499.1
skardu_sbd_1g25,excepted_endpoints,312
skardu_sbd_1g25,exceptions,28
skardu_sbd_1g25,hold_slack_ns,0.008681
skardu_sbd_1g25,max_delays_ns,0.8
skardu_sbd_1g25,period_ns,0.8
skardu_sbd_1g25,power_mw,74.1658
skardu_sbd_1g25,setup_slack_ns,0.037674
skardu_sbd_1g25,synth_cells,46342
skardu_sbd_1g25,timed_endpoints,23416
skardu_sbd_1g25,wire_length_um,269490
