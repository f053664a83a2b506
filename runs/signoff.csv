name,figure,value
trk_band,bench_replay_cycles,9182
trk_band,cell_area_um2,446404
trk_band,core_area_um2,1.47438e+06
trk_band,die_area_um2,1.53431e+06
trk_band,excepted_endpoints,0
trk_band,exceptions,4
trk_band,hold_slack_ns,0.043293
trk_band,period_ns,8.574
trk_band,power_mw,32.0539
trk_band,setup_slack_ns,0.545456
trk_band,synth_cells,22418
trk_band,timed_endpoints,13482
trk_band,wire_length_um,1.57863e+06
trk_band_eco,bench_replay_cycles,9182
trk_band_eco,cell_area_um2,455436
trk_band_eco,core_area_um2,1.47438e+06
trk_band_eco,die_area_um2,1.53431e+06
trk_band_eco,excepted_endpoints,0
trk_band_eco,exceptions,4
trk_band_eco,frozen_cells_displaced,162
trk_band_eco,hold_slack_ns,0.045926
trk_band_eco,period_ns,8.574
trk_band_eco,power_mw,32.1506
trk_band_eco,setup_slack_ns,0.316183
trk_band_eco,synth_cells,22935
trk_band_eco,timed_endpoints,13650
trk_band_eco,wire_length_um,1.68284e+06
trk_top,bench_aiding_cycles,39
trk_top,bench_replay_cycles,9230
trk_top,cell_area_um2,588419
trk_top,core_area_um2,7.90053e+06
trk_top,die_area_um2,8.03129e+06
trk_top,excepted_endpoints,2794
trk_top,exceptions,16
trk_top,hold_slack_ns,0.051281
trk_top,max_delays_ns,48.574
trk_top,period_ns,8.574
trk_top,power_mw,149.035
trk_top,setup_slack_ns,0.027067
trk_top,synth_cells,26364
trk_top,timed_endpoints,19447
trk_top,wire_length_um,2.68405e+06
trk_top_count,bench_aiding_cycles,39
trk_top_count,bench_replay_cycles,9230
trk_top_count,cell_area_um2,708431
trk_top_count,core_area_um2,7.90053e+06
trk_top_count,die_area_um2,8.03129e+06
trk_top_count,excepted_endpoints,3030
trk_top_count,exceptions,16
trk_top_count,frozen_cells_displaced,462
trk_top_count,hold_slack_ns,0.049561
trk_top_count,max_delays_ns,48.574
trk_top_count,period_ns,8.574
trk_top_count,power_mw,157.657
trk_top_count,setup_slack_ns,0.057124
trk_top_count,synth_cells,36321
trk_top_count,timed_endpoints,23051
trk_top_count,wire_length_um,3.65083e+06
trk_top_eco,bench_aiding_cycles,39
trk_top_eco,bench_replay_cycles,9230
trk_top_eco,cell_area_um2,588419
trk_top_eco,core_area_um2,7.90053e+06
trk_top_eco,die_area_um2,8.03129e+06
trk_top_eco,excepted_endpoints,2794
trk_top_eco,exceptions,16
trk_top_eco,hold_slack_ns,0.051281
trk_top_eco,max_delays_ns,48.574
trk_top_eco,period_ns,8.574
trk_top_eco,power_mw,149.426
trk_top_eco,setup_slack_ns,0.027067
trk_top_eco,synth_cells,26364
trk_top_eco,timed_endpoints,19447
trk_top_eco,wire_length_um,2.68405e+06
