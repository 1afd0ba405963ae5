name,figure,value
bbrx,bench_acquisition_symbols_0,0.36
bbrx,bench_acquisition_symbols_1,1.03
bbrx,bench_acquisition_symbols_2,3.02
bbrx,bench_acquisition_symbols_3,2.36
bbrx,bench_acquisition_symbols_4,1
bbrx,bench_acquisition_symbols_5,1.3
bbrx,bench_acquisition_symbols_6,1.02
bbrx,bench_acquisition_symbols_7,1.97
bbrx,bench_clipped_p0_estimation,0
bbrx,bench_clipped_p0_header,0
bbrx,bench_clipped_p0_payload,0
bbrx,bench_clipped_p0_preamble,0
bbrx,bench_clipped_p10_estimation,0
bbrx,bench_clipped_p10_header,0
bbrx,bench_clipped_p10_payload,0
bbrx,bench_clipped_p10_preamble,0
bbrx,bench_clipped_p11_estimation,1620
bbrx,bench_clipped_p11_header,2638
bbrx,bench_clipped_p11_payload,1556
bbrx,bench_clipped_p11_preamble,1793
bbrx,bench_clipped_p12_estimation,1842
bbrx,bench_clipped_p12_header,3121
bbrx,bench_clipped_p12_payload,1781
bbrx,bench_clipped_p12_preamble,1728
bbrx,bench_clipped_p13_estimation,0
bbrx,bench_clipped_p13_header,0
bbrx,bench_clipped_p13_payload,0
bbrx,bench_clipped_p13_preamble,1208
bbrx,bench_clipped_p14_estimation,0
bbrx,bench_clipped_p14_header,0
bbrx,bench_clipped_p14_payload,0
bbrx,bench_clipped_p14_preamble,0
bbrx,bench_clipped_p1_estimation,0
bbrx,bench_clipped_p1_header,0
bbrx,bench_clipped_p1_payload,0
bbrx,bench_clipped_p1_preamble,0
bbrx,bench_clipped_p2_estimation,0
bbrx,bench_clipped_p2_header,0
bbrx,bench_clipped_p2_payload,0
bbrx,bench_clipped_p2_preamble,9
bbrx,bench_clipped_p3_estimation,0
bbrx,bench_clipped_p3_header,0
bbrx,bench_clipped_p3_payload,0
bbrx,bench_clipped_p3_preamble,0
bbrx,bench_clipped_p4_estimation,0
bbrx,bench_clipped_p4_header,0
bbrx,bench_clipped_p4_payload,0
bbrx,bench_clipped_p4_preamble,621
bbrx,bench_clipped_p5_estimation,0
bbrx,bench_clipped_p5_header,0
bbrx,bench_clipped_p5_payload,0
bbrx,bench_clipped_p5_preamble,11
bbrx,bench_clipped_p6_estimation,0
bbrx,bench_clipped_p6_header,0
bbrx,bench_clipped_p6_payload,0
bbrx,bench_clipped_p6_preamble,0
bbrx,bench_clipped_p7_estimation,0
bbrx,bench_clipped_p7_header,0
bbrx,bench_clipped_p7_payload,0
bbrx,bench_clipped_p7_preamble,0
bbrx,bench_clipped_p8_estimation,0
bbrx,bench_clipped_p8_header,0
bbrx,bench_clipped_p8_payload,0
bbrx,bench_clipped_p8_preamble,0
bbrx,bench_clipped_p9_estimation,1590
bbrx,bench_clipped_p9_header,2631
bbrx,bench_clipped_p9_payload,1576
bbrx,bench_clipped_p9_preamble,1774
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
bbrx,cell_area_um2,21336.8
bbrx,core_area_um2,54565.1
bbrx,die_area_um2,56616.4
bbrx,excepted_endpoints,123782
bbrx,exceptions,24
bbrx,hold_slack_ns,0.003581
bbrx,max_delays_ns,5.94697
bbrx,period_ns,0.94697
bbrx,power_mw,106.28
bbrx,setup_slack_ns,0.011606
bbrx,synth_cells,134293
bbrx,timed_endpoints,244489
bbrx,wire_length_um,664262
bbrx_eco,bench_acquisition_symbols_0,0.36
bbrx_eco,bench_acquisition_symbols_1,1.03
bbrx_eco,bench_acquisition_symbols_2,3.02
bbrx_eco,bench_acquisition_symbols_3,2.36
bbrx_eco,bench_acquisition_symbols_4,1
bbrx_eco,bench_acquisition_symbols_5,1.3
bbrx_eco,bench_acquisition_symbols_6,1.02
bbrx_eco,bench_acquisition_symbols_7,1.97
bbrx_eco,bench_clipped_p0_estimation,0
bbrx_eco,bench_clipped_p0_header,0
bbrx_eco,bench_clipped_p0_payload,0
bbrx_eco,bench_clipped_p0_preamble,0
bbrx_eco,bench_clipped_p10_estimation,0
bbrx_eco,bench_clipped_p10_header,0
bbrx_eco,bench_clipped_p10_payload,0
bbrx_eco,bench_clipped_p10_preamble,0
bbrx_eco,bench_clipped_p11_estimation,1620
bbrx_eco,bench_clipped_p11_header,2638
bbrx_eco,bench_clipped_p11_payload,1556
bbrx_eco,bench_clipped_p11_preamble,1793
bbrx_eco,bench_clipped_p12_estimation,1842
bbrx_eco,bench_clipped_p12_header,3121
bbrx_eco,bench_clipped_p12_payload,1781
bbrx_eco,bench_clipped_p12_preamble,1728
bbrx_eco,bench_clipped_p13_estimation,0
bbrx_eco,bench_clipped_p13_header,0
bbrx_eco,bench_clipped_p13_payload,0
bbrx_eco,bench_clipped_p13_preamble,1208
bbrx_eco,bench_clipped_p14_estimation,0
bbrx_eco,bench_clipped_p14_header,0
bbrx_eco,bench_clipped_p14_payload,0
bbrx_eco,bench_clipped_p14_preamble,0
bbrx_eco,bench_clipped_p1_estimation,0
bbrx_eco,bench_clipped_p1_header,0
bbrx_eco,bench_clipped_p1_payload,0
bbrx_eco,bench_clipped_p1_preamble,0
bbrx_eco,bench_clipped_p2_estimation,0
bbrx_eco,bench_clipped_p2_header,0
bbrx_eco,bench_clipped_p2_payload,0
bbrx_eco,bench_clipped_p2_preamble,9
bbrx_eco,bench_clipped_p3_estimation,0
bbrx_eco,bench_clipped_p3_header,0
bbrx_eco,bench_clipped_p3_payload,0
bbrx_eco,bench_clipped_p3_preamble,0
bbrx_eco,bench_clipped_p4_estimation,0
bbrx_eco,bench_clipped_p4_header,0
bbrx_eco,bench_clipped_p4_payload,0
bbrx_eco,bench_clipped_p4_preamble,621
bbrx_eco,bench_clipped_p5_estimation,0
bbrx_eco,bench_clipped_p5_header,0
bbrx_eco,bench_clipped_p5_payload,0
bbrx_eco,bench_clipped_p5_preamble,11
bbrx_eco,bench_clipped_p6_estimation,0
bbrx_eco,bench_clipped_p6_header,0
bbrx_eco,bench_clipped_p6_payload,0
bbrx_eco,bench_clipped_p6_preamble,0
bbrx_eco,bench_clipped_p7_estimation,0
bbrx_eco,bench_clipped_p7_header,0
bbrx_eco,bench_clipped_p7_payload,0
bbrx_eco,bench_clipped_p7_preamble,0
bbrx_eco,bench_clipped_p8_estimation,0
bbrx_eco,bench_clipped_p8_header,0
bbrx_eco,bench_clipped_p8_payload,0
bbrx_eco,bench_clipped_p8_preamble,0
bbrx_eco,bench_clipped_p9_estimation,1590
bbrx_eco,bench_clipped_p9_header,2631
bbrx_eco,bench_clipped_p9_payload,1576
bbrx_eco,bench_clipped_p9_preamble,1774
bbrx_eco,bench_overflows,0
bbrx_eco,bench_symbol_cycles,330
bbrx_eco,bench_window_move_p0_0,95
bbrx_eco,bench_window_move_p1_0,96
bbrx_eco,bench_window_move_p2_0,97
bbrx_eco,bench_window_move_p2_1,246
bbrx_eco,bench_window_move_p3_0,90
bbrx_eco,bench_window_move_p3_1,245
bbrx_eco,bench_window_moves_p0,1
bbrx_eco,bench_window_moves_p1,1
bbrx_eco,bench_window_moves_p2,2
bbrx_eco,bench_window_moves_p3,2
bbrx_eco,cell_area_um2,21548.1
bbrx_eco,core_area_um2,54565.1
bbrx_eco,die_area_um2,56616.4
bbrx_eco,excepted_endpoints,123526
bbrx_eco,exceptions,24
bbrx_eco,hold_slack_ns,0.008438
bbrx_eco,max_delays_ns,5.94697
bbrx_eco,period_ns,0.94697
bbrx_eco,power_mw,164.064
bbrx_eco,setup_slack_ns,0.010103
bbrx_eco,synth_cells,133279
bbrx_eco,timed_endpoints,244037
bbrx_eco,wire_length_um,690272
