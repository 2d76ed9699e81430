name,figure,value
latina_lsu,bench_hit_latency_cycles,4
latina_lsu,bench_load_rate,1
latina_lsu,bench_snoop_rate,1
latina_lsu,bench_sustained_end_ns,3601
latina_lsu,bench_sustained_start_ns,1102
latina_lsu,bench_virus_end_ns,3914
latina_lsu,bench_virus_snoop_rate,1
latina_lsu,bench_virus_start_ns,1415
latina_lsu,cell_area_um2,9319.67
latina_lsu,core_area_um2,43401
latina_lsu,die_area_um2,45633.5
latina_lsu,excepted_endpoints,12
latina_lsu,exceptions,7
latina_lsu,hold_slack_ns,0.011934
latina_lsu,max_delays_ns,1.25
latina_lsu,period_ns,1.25
latina_lsu,power_mw,47.9153
latina_lsu,setup_slack_ns,0.042124
latina_lsu,synth_cells,51617
latina_lsu,timed_endpoints,75735
latina_lsu,wire_length_um,746975
