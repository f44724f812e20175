name,figure,value
sma_tile,bench_cycles,2110
sma_tile,bench_dense_step_cycles,31.12
sma_tile,bench_metadata_packet_cycles,1
sma_tile,bench_peak_window_rate_pct,100
sma_tile,cell_area_um2,4009.15
sma_tile,core_area_um2,7151.43
sma_tile,die_area_um2,7528.88
sma_tile,excepted_endpoints,0
sma_tile,exceptions,2
sma_tile,hold_slack_ns,0.008982
sma_tile,period_ns,0.889
sma_tile,power_mw,5.52087
sma_tile,setup_slack_ns,0.022576
sma_tile,synth_cells,18310
sma_tile,timed_endpoints,24643
sma_tile,wire_length_um,128512
sma_top,bench_cycles,2110
sma_top,bench_dense_step_cycles,31.12
sma_top,bench_metadata_packet_cycles,1
sma_top,bench_peak_window_rate_pct,100
sma_top,cell_area_um2,10675.5
sma_top,core_area_um2,180727
sma_top,die_area_um2,182575
sma_top,excepted_endpoints,0
sma_top,exceptions,2
sma_top,hold_slack_ns,0.00773
sma_top,period_ns,0.889
sma_top,power_mw,124.069
sma_top,setup_slack_ns,0.0308
sma_top,synth_cells,21494
sma_top,timed_endpoints,51655
sma_top,wire_length_um,1.90307e+06
