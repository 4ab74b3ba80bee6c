name,figure,value
massif_tlrx,bench_cycles,4508
massif_tlrx,bench_cycles_per_flit,8
massif_tlrx,bench_latency_cycles,8
massif_tlrx,bench_traffic_end_ns,3436
massif_tlrx,bench_traffic_start_ns,188
massif_tlrx,cell_area_um2,23629.1
massif_tlrx,core_area_um2,87568.6
massif_tlrx,die_area_um2,90144.1
massif_tlrx,excepted_endpoints,522
massif_tlrx,exceptions,22
massif_tlrx,hold_slack_ns,-0.078463
massif_tlrx,max_delays_ns,0.6
massif_tlrx,period_ns,1
massif_tlrx,power_mw,212.151
massif_tlrx,setup_slack_ns,-0.078085
massif_tlrx,synth_cells,146576
massif_tlrx,timed_endpoints,110739
massif_tlrx,wire_length_um,1.82134e+06
