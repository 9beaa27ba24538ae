name,figure,value
tuloma_fft,bench_compute4096_cycles,6232
tuloma_fft,bench_cycles,116028
tuloma_fft,cell_area_um2,7975.83
tuloma_fft,core_area_um2,36578.3
tuloma_fft,core_aspect,1.6
tuloma_fft,core_utilization_pct,52.522
tuloma_fft,die_area_um2,38295.2
tuloma_fft,excepted_endpoints,740
tuloma_fft,exceptions,14
tuloma_fft,hold_slack_ns,0.009618
tuloma_fft,max_delays_ns,1
tuloma_fft,period_ns,1
tuloma_fft,power_mw,60.6496
tuloma_fft,setup_slack_ns,0.042019
tuloma_fft,synth_cells,43792
tuloma_fft,timed_endpoints,42470
tuloma_fft,wire_length_um,521367
