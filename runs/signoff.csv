name,figure,value
bbrx,bench_overflows,0
bbrx,bench_symbol_cycles,330
bbrx,cell_area_um2,21480.1
bbrx,core_area_um2,54565.1
bbrx,die_area_um2,56616.4
bbrx,excepted_endpoints,118770
bbrx,exceptions,28
bbrx,hold_slack_ns,0.002214
bbrx,max_delays_ns,5.94697
bbrx,period_ns,0.94697
bbrx,power_mw,162.621
bbrx,setup_slack_ns,0.013249
bbrx,synth_cells,123448
bbrx,timed_endpoints,228498
bbrx,wire_length_um,668380
