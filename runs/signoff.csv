name,figure,value
bbrx,bench_acquisition_symbols_0,0.33
bbrx,bench_acquisition_symbols_1,1.03
bbrx,bench_acquisition_symbols_2,3.02
bbrx,bench_acquisition_symbols_3,2.36
bbrx,bench_acquisition_symbols_4,1.01
bbrx,bench_acquisition_symbols_5,1.31
bbrx,bench_acquisition_symbols_6,1.02
bbrx,bench_overflows,0
bbrx,bench_symbol_cycles,330
bbrx,bench_window_move_p0_0,95
bbrx,bench_window_move_p1_0,96
bbrx,bench_window_move_p2_0,97
bbrx,bench_window_move_p2_1,246
bbrx,bench_window_move_p3_0,90
bbrx,bench_window_move_p3_1,245
bbrx,bench_window_moves_p0,1
bbrx,bench_window_moves_p1,1
bbrx,bench_window_moves_p2,2
bbrx,bench_window_moves_p3,2
bbrx,cell_area_um2,21198.8
bbrx,core_area_um2,54565.1
bbrx,die_area_um2,56616.4
bbrx,excepted_endpoints,122258
bbrx,exceptions,24
bbrx,hold_slack_ns,0.007083
bbrx,max_delays_ns,5.94697
bbrx,period_ns,0.94697
bbrx,power_mw,163.24
bbrx,setup_slack_ns,0.010922
bbrx,synth_cells,131309
bbrx,timed_endpoints,241679
bbrx,wire_length_um,664293
