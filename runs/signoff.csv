name,figure,value
latina_lsu,bench_hit_latency_cycles,4
latina_lsu,bench_load_rate,1
latina_lsu,bench_snoop_rate,1
latina_lsu,bench_sustained_end_ns,3601
latina_lsu,bench_sustained_start_ns,1102
latina_lsu,bench_virus_end_ns,3914
latina_lsu,bench_virus_snoop_rate,1
latina_lsu,bench_virus_start_ns,1415
latina_lsu,cell_area_um2,9467.79
latina_lsu,core_area_um2,43401
latina_lsu,die_area_um2,45633.5
latina_lsu,excepted_endpoints,12
latina_lsu,exceptions,7
latina_lsu,hold_slack_ns,0.006124
latina_lsu,max_delays_ns,1.25
latina_lsu,period_ns,1.25
latina_lsu,power_mw,48.9484
latina_lsu,setup_slack_ns,0.063778
latina_lsu,synth_cells,53178
latina_lsu,timed_endpoints,75889
latina_lsu,wire_length_um,813035
latina_lsu_1ghz,bench_hit_latency_cycles,4
latina_lsu_1ghz,bench_load_rate,1
latina_lsu_1ghz,bench_snoop_rate,1
latina_lsu_1ghz,bench_sustained_end_ns,2881
latina_lsu_1ghz,bench_sustained_start_ns,882
latina_lsu_1ghz,bench_virus_end_ns,3131
latina_lsu_1ghz,bench_virus_snoop_rate,1
latina_lsu_1ghz,bench_virus_start_ns,1132
latina_lsu_1ghz,cell_area_um2,9616.38
latina_lsu_1ghz,core_area_um2,43401
latina_lsu_1ghz,die_area_um2,45633.5
latina_lsu_1ghz,excepted_endpoints,12
latina_lsu_1ghz,exceptions,7
latina_lsu_1ghz,hold_slack_ns,0.005551
latina_lsu_1ghz,max_delays_ns,1
latina_lsu_1ghz,period_ns,1
latina_lsu_1ghz,power_mw,60.9505
latina_lsu_1ghz,setup_slack_ns,0.0091
latina_lsu_1ghz,synth_cells,53758
latina_lsu_1ghz,timed_endpoints,75889
latina_lsu_1ghz,wire_length_um,784182
