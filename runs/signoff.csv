name,figure,value
sma_tile,bench_cycles,2110
sma_tile,bench_dense_step_cycles,31.12
sma_tile,bench_metadata_packet_cycles,1
sma_tile,bench_peak_window_rate_pct,100
sma_tile,cell_area_um2,3999.99
sma_tile,core_area_um2,7014.09
sma_tile,die_area_um2,7387.8
sma_tile,excepted_endpoints,0
sma_tile,exceptions,2
sma_tile,hold_slack_ns,0.009079
sma_tile,period_ns,0.889
sma_tile,power_mw,6.01927
sma_tile,setup_slack_ns,0.026458
sma_tile,synth_cells,18310
sma_tile,timed_endpoints,23736
sma_tile,wire_length_um,128067
sma_top,bench_cycles,2110
sma_top,bench_dense_step_cycles,31.12
sma_top,bench_metadata_packet_cycles,1
sma_top,bench_peak_window_rate_pct,100
sma_top,cell_area_um2,8352.01
sma_top,core_area_um2,176725
sma_top,die_area_um2,178553
sma_top,excepted_endpoints,0
sma_top,exceptions,2
sma_top,hold_slack_ns,0.012063
sma_top,period_ns,0.889
sma_top,power_mw,130.896
sma_top,setup_slack_ns,0.017558
sma_top,synth_cells,21443
sma_top,timed_endpoints,50664
sma_top,wire_length_um,1.85355e+06
