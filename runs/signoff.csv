name,figure,value
tuloma_fft,bench_compute4096_cycles,6232
tuloma_fft,bench_cycles,56284
tuloma_fft,cell_area_um2,8257.57
tuloma_fft,core_area_um2,36186.4
tuloma_fft,core_utilization_pct,53.8695
tuloma_fft,die_area_um2,37896.3
tuloma_fft,die_aspect,1.6
tuloma_fft,excepted_endpoints,780
tuloma_fft,exceptions,14
tuloma_fft,hold_slack_ns,0.006917
tuloma_fft,max_delays_ns,0.909
tuloma_fft,period_ns,0.909
tuloma_fft,power_mw,44.2684
tuloma_fft,setup_slack_ns,0.025432
tuloma_fft,synth_cells,45495
tuloma_fft,timed_endpoints,42832
tuloma_fft,wire_length_um,556736
tuloma_fft_eco1,bench_compute4096_cycles,6232
tuloma_fft_eco1,bench_cycles,116058
tuloma_fft_eco1,cell_area_um2,8046.4
tuloma_fft_eco1,core_area_um2,36186.4
tuloma_fft_eco1,core_utilization_pct,53.2859
tuloma_fft_eco1,die_area_um2,37896.3
tuloma_fft_eco1,die_aspect,1.6
tuloma_fft_eco1,excepted_endpoints,780
tuloma_fft_eco1,exceptions,14
tuloma_fft_eco1,hold_slack_ns,0.01253
tuloma_fft_eco1,max_delays_ns,1
tuloma_fft_eco1,period_ns,1
tuloma_fft_eco1,power_mw,61.2109
tuloma_fft_eco1,setup_slack_ns,0.040004
tuloma_fft_eco1,synth_cells,43609
tuloma_fft_eco1,timed_endpoints,42530
tuloma_fft_eco1,wire_length_um,544003
tuloma_fft_eco2,bench_compute4096_cycles,6232
tuloma_fft_eco2,bench_cycles,56284
tuloma_fft_eco2,cell_area_um2,8256.19
tuloma_fft_eco2,core_area_um2,36186.4
tuloma_fft_eco2,core_utilization_pct,53.8656
tuloma_fft_eco2,die_area_um2,37896.3
tuloma_fft_eco2,die_aspect,1.6
tuloma_fft_eco2,excepted_endpoints,780
tuloma_fft_eco2,exceptions,14
tuloma_fft_eco2,hold_slack_ns,0.007967
tuloma_fft_eco2,max_delays_ns,0.909
tuloma_fft_eco2,period_ns,0.909
tuloma_fft_eco2,power_mw,44.2597
tuloma_fft_eco2,setup_slack_ns,0.02051
tuloma_fft_eco2,synth_cells,45290
tuloma_fft_eco2,timed_endpoints,42820
tuloma_fft_eco2,wire_length_um,553944
tuloma_fft_square,bench_compute4096_cycles,6232
tuloma_fft_square,bench_cycles,56284
tuloma_fft_square,cell_area_um2,8333.51
tuloma_fft_square,core_area_um2,36956.2
tuloma_fft_square,core_utilization_pct,52.9528
tuloma_fft_square,die_area_um2,38635.8
tuloma_fft_square,die_aspect,1
tuloma_fft_square,excepted_endpoints,780
tuloma_fft_square,exceptions,14
tuloma_fft_square,hold_slack_ns,0.009595
tuloma_fft_square,max_delays_ns,0.909
tuloma_fft_square,period_ns,0.909
tuloma_fft_square,power_mw,45.0116
tuloma_fft_square,setup_slack_ns,0.006672
tuloma_fft_square,synth_cells,45460
tuloma_fft_square,timed_endpoints,42832
tuloma_fft_square,wire_length_um,528707
