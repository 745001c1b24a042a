name,figure,value
terryn_spp,bench_busy_end_ns,1530.56
terryn_spp,bench_busy_start_ns,31.164
terryn_spp,bench_cycles,1730
terryn_spp,bench_idle_end_ns,2033.89
terryn_spp,bench_idle_start_ns,1530.56
terryn_spp,bench_latency_cycles,14
terryn_spp,bench_packets_per_kcycle,500
terryn_spp,cell_area_um2,12060.6
terryn_spp,core_area_um2,46096.2
terryn_spp,die_area_um2,48008.1
terryn_spp,excepted_endpoints,8
terryn_spp,exceptions,8
terryn_spp,hold_slack_ns,0.004445
terryn_spp,max_delays_ns,0.8
terryn_spp,period_ns,1.176
terryn_spp,power_mw,56.1925
terryn_spp,setup_slack_ns,0.004337
terryn_spp,synth_cells,68689
terryn_spp,timed_endpoints,58958
terryn_spp,wire_length_um,869220
