name,figure,value
mce_part,bench_ib_gbps,197.3
mce_part,bench_measure_end_ns,3306
mce_part,bench_measure_start_ns,1306
mce_part,bench_ob_gbps,197.3
mce_part,cell_area_um2,7654.46
mce_part,core_area_um2,12597.1
mce_part,die_area_um2,13091.7
mce_part,excepted_endpoints,11238
mce_part,exceptions,20
mce_part,hold_slack_ns,0.004397
mce_part,max_delays_ns,0.94
mce_part,period_ns,0.941176
mce_part,power_mw,24.138
mce_part,setup_slack_ns,0.088463
mce_part,synth_cells,46167
mce_part,timed_endpoints,42330
mce_part,wire_length_um,284103
mce_top,bench_ib_gbps,197.3
mce_top,bench_measure_end_ns,3306
mce_top,bench_measure_start_ns,1306
mce_top,bench_ob_gbps,197.3
mce_top,cell_area_um2,19202.1
mce_top,core_area_um2,104183
mce_top,die_area_um2,105648
mce_top,excepted_endpoints,8614
mce_top,exceptions,20
mce_top,hold_slack_ns,-0.00296
mce_top,max_delays_ns,0.94
mce_top,period_ns,0.941176
mce_top,power_mw,323.851
mce_top,setup_slack_ns,-0.105105
mce_top,synth_cells,123584
mce_top,timed_endpoints,86638
mce_top,wire_length_um,1.34354e+06
