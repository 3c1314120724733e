name,figure,value
mce_part,bench_aligned_ib_gbps,200
mce_part,bench_aligned_ob_gbps,199.9
mce_part,bench_aligned_tready_low_share,0
mce_part,bench_ib_gbps,196.7
mce_part,bench_measure_end_ns,3306
mce_part,bench_measure_start_ns,1306
mce_part,bench_ob_gbps,196.7
mce_part,bench_phase_draw_120_unit1_ib_gbps,200.1
mce_part,bench_phase_draw_120_unit1_ob_gbps,200.1
mce_part,bench_phase_draw_120_unit1_tready_low_share,0.002
mce_part,bench_phase_draw_120_unit2_ib_gbps,198
mce_part,bench_phase_draw_120_unit2_ob_gbps,198
mce_part,bench_phase_draw_120_unit2_tready_low_share,0
mce_part,bench_phase_draw_122_unit1_ib_gbps,199.9
mce_part,bench_phase_draw_122_unit1_ob_gbps,199.9
mce_part,bench_phase_draw_122_unit1_tready_low_share,0.016
mce_part,bench_phase_draw_122_unit2_ib_gbps,197.2
mce_part,bench_phase_draw_122_unit2_ob_gbps,197.2
mce_part,bench_phase_draw_122_unit2_tready_low_share,0
mce_part,bench_phase_draw_137_unit1_ib_gbps,199.9
mce_part,bench_phase_draw_137_unit1_ob_gbps,199.9
mce_part,bench_phase_draw_137_unit1_tready_low_share,0.033
mce_part,bench_phase_draw_137_unit2_ib_gbps,198
mce_part,bench_phase_draw_137_unit2_ob_gbps,198
mce_part,bench_phase_draw_137_unit2_tready_low_share,0
mce_part,bench_phase_draw_1_unit1_ib_gbps,200
mce_part,bench_phase_draw_1_unit1_ob_gbps,200
mce_part,bench_phase_draw_1_unit1_tready_low_share,0.027
mce_part,bench_phase_draw_1_unit2_ib_gbps,197.6
mce_part,bench_phase_draw_1_unit2_ob_gbps,197.7
mce_part,bench_phase_draw_1_unit2_tready_low_share,0
mce_part,bench_phase_draw_2_unit1_ib_gbps,199.9
mce_part,bench_phase_draw_2_unit1_ob_gbps,199.7
mce_part,bench_phase_draw_2_unit1_tready_low_share,0.065
mce_part,bench_phase_draw_2_unit2_ib_gbps,197.4
mce_part,bench_phase_draw_2_unit2_ob_gbps,197.6
mce_part,bench_phase_draw_2_unit2_tready_low_share,0
mce_part,bench_phase_draw_317_unit1_ib_gbps,200.1
mce_part,bench_phase_draw_317_unit1_ob_gbps,200.1
mce_part,bench_phase_draw_317_unit1_tready_low_share,0.008
mce_part,bench_phase_draw_317_unit2_ib_gbps,197.4
mce_part,bench_phase_draw_317_unit2_ob_gbps,197.4
mce_part,bench_phase_draw_317_unit2_tready_low_share,0
mce_part,bench_phase_draw_359_unit1_ib_gbps,200
mce_part,bench_phase_draw_359_unit1_ob_gbps,199.9
mce_part,bench_phase_draw_359_unit1_tready_low_share,0.046
mce_part,bench_phase_draw_359_unit2_ib_gbps,197.4
mce_part,bench_phase_draw_359_unit2_ob_gbps,197.4
mce_part,bench_phase_draw_359_unit2_tready_low_share,0
mce_part,bench_phase_draw_437_unit1_ib_gbps,199.8
mce_part,bench_phase_draw_437_unit1_ob_gbps,199.7
mce_part,bench_phase_draw_437_unit1_tready_low_share,0.066
mce_part,bench_phase_draw_437_unit2_ib_gbps,197.4
mce_part,bench_phase_draw_437_unit2_ob_gbps,197.4
mce_part,bench_phase_draw_437_unit2_tready_low_share,0.001
mce_part,bench_phase_draw_478_unit1_ib_gbps,199.8
mce_part,bench_phase_draw_478_unit1_ob_gbps,199.8
mce_part,bench_phase_draw_478_unit1_tready_low_share,0.038
mce_part,bench_phase_draw_478_unit2_ib_gbps,197.1
mce_part,bench_phase_draw_478_unit2_ob_gbps,197.2
mce_part,bench_phase_draw_478_unit2_tready_low_share,0
mce_part,bench_phase_draw_503_unit1_ib_gbps,200
mce_part,bench_phase_draw_503_unit1_ob_gbps,200
mce_part,bench_phase_draw_503_unit1_tready_low_share,0.027
mce_part,bench_phase_draw_503_unit2_ib_gbps,198.1
mce_part,bench_phase_draw_503_unit2_ob_gbps,198.1
mce_part,bench_phase_draw_503_unit2_tready_low_share,0
mce_part,bench_phase_draw_580_unit1_ib_gbps,199.8
mce_part,bench_phase_draw_580_unit1_ob_gbps,199.8
mce_part,bench_phase_draw_580_unit1_tready_low_share,0.011
mce_part,bench_phase_draw_580_unit2_ib_gbps,197.3
mce_part,bench_phase_draw_580_unit2_ob_gbps,197.3
mce_part,bench_phase_draw_580_unit2_tready_low_share,0
mce_part,bench_phase_draw_611_unit1_ib_gbps,200.1
mce_part,bench_phase_draw_611_unit1_ob_gbps,200.1
mce_part,bench_phase_draw_611_unit1_tready_low_share,0.02
mce_part,bench_phase_draw_611_unit2_ib_gbps,197.6
mce_part,bench_phase_draw_611_unit2_ob_gbps,197.6
mce_part,bench_phase_draw_611_unit2_tready_low_share,0
mce_part,bench_phase_draw_62_unit1_ib_gbps,199.9
mce_part,bench_phase_draw_62_unit1_ob_gbps,199.8
mce_part,bench_phase_draw_62_unit1_tready_low_share,0.041
mce_part,bench_phase_draw_62_unit2_ib_gbps,197.4
mce_part,bench_phase_draw_62_unit2_ob_gbps,197.4
mce_part,bench_phase_draw_62_unit2_tready_low_share,0
mce_part,bench_phase_draw_689_unit1_ib_gbps,200
mce_part,bench_phase_draw_689_unit1_ob_gbps,200
mce_part,bench_phase_draw_689_unit1_tready_low_share,0.013
mce_part,bench_phase_draw_689_unit2_ib_gbps,198.2
mce_part,bench_phase_draw_689_unit2_ob_gbps,198.1
mce_part,bench_phase_draw_689_unit2_tready_low_share,0
mce_part,bench_phase_draw_71_unit1_ib_gbps,199.9
mce_part,bench_phase_draw_71_unit1_ob_gbps,199.9
mce_part,bench_phase_draw_71_unit1_tready_low_share,0.031
mce_part,bench_phase_draw_71_unit2_ib_gbps,197.6
mce_part,bench_phase_draw_71_unit2_ob_gbps,197.8
mce_part,bench_phase_draw_71_unit2_tready_low_share,0
mce_part,bench_phase_draw_812_unit1_ib_gbps,200
mce_part,bench_phase_draw_812_unit1_ob_gbps,199.9
mce_part,bench_phase_draw_812_unit1_tready_low_share,0.133
mce_part,bench_phase_draw_812_unit2_ib_gbps,197.4
mce_part,bench_phase_draw_812_unit2_ob_gbps,197.4
mce_part,bench_phase_draw_812_unit2_tready_low_share,0
mce_part,bench_phase_draw_83_unit1_ib_gbps,200
mce_part,bench_phase_draw_83_unit1_ob_gbps,199.9
mce_part,bench_phase_draw_83_unit1_tready_low_share,0.02
mce_part,bench_phase_draw_83_unit2_ib_gbps,197.8
mce_part,bench_phase_draw_83_unit2_ob_gbps,197.8
mce_part,bench_phase_draw_83_unit2_tready_low_share,0
mce_part,cell_area_um2,7662.65
mce_part,core_area_um2,12597.1
mce_part,die_area_um2,13091.7
mce_part,excepted_endpoints,6420
mce_part,exceptions,20
mce_part,hold_slack_ns,0.007742
mce_part,max_delays_ns,0.94
mce_part,period_ns,0.941176
mce_part,power_mw,23.9712
mce_part,setup_slack_ns,0.102031
mce_part,synth_cells,46112
mce_part,timed_endpoints,42334
mce_part,wire_length_um,289649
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
