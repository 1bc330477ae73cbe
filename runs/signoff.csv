name,figure,value
spectrum_engine,bench_segment_cycles,3113
spectrum_engine,bench_steady_from_ns,150918
spectrum_engine,bench_steady_to_ns,256878
spectrum_engine,cell_area_um2,599674
spectrum_engine,core_area_um2,2.91792e+06
spectrum_engine,die_area_um2,2.99336e+06
spectrum_engine,excepted_endpoints,2704
spectrum_engine,exceptions,16
spectrum_engine,hold_slack_ns,0.099363
spectrum_engine,max_delays_ns,68.51
spectrum_engine,period_ns,8.51
spectrum_engine,power_mw,42.9373
spectrum_engine,setup_slack_ns,0.927606
spectrum_engine,synth_cells,32565
spectrum_engine,timed_endpoints,25522
spectrum_engine,wire_length_um,1.8665e+06
spectrum_engine_compact,bench_segment_cycles,3113
spectrum_engine_compact,bench_steady_from_ns,150918
spectrum_engine_compact,bench_steady_to_ns,256878
spectrum_engine_compact,cell_area_um2,602802
spectrum_engine_compact,core_area_um2,1.85105e+06
spectrum_engine_compact,die_area_um2,1.91125e+06
spectrum_engine_compact,excepted_endpoints,2800
spectrum_engine_compact,exceptions,16
spectrum_engine_compact,hold_slack_ns,0.06477
spectrum_engine_compact,max_delays_ns,68.51
spectrum_engine_compact,period_ns,8.51
spectrum_engine_compact,power_mw,37.9408
spectrum_engine_compact,setup_slack_ns,0.901415
spectrum_engine_compact,synth_cells,32663
spectrum_engine_compact,timed_endpoints,25822
spectrum_engine_compact,wire_length_um,1.76345e+06
spectrum_engine_eco,bench_segment_cycles,3113
spectrum_engine_eco,bench_steady_from_ns,150918
spectrum_engine_eco,bench_steady_to_ns,256878
spectrum_engine_eco,cell_area_um2,599884
spectrum_engine_eco,core_area_um2,2.91792e+06
spectrum_engine_eco,die_area_um2,2.99336e+06
spectrum_engine_eco,excepted_endpoints,2712
spectrum_engine_eco,exceptions,16
spectrum_engine_eco,hold_slack_ns,0.099585
spectrum_engine_eco,max_delays_ns,68.51
spectrum_engine_eco,period_ns,8.51
spectrum_engine_eco,power_mw,42.943
spectrum_engine_eco,setup_slack_ns,0.927606
spectrum_engine_eco,synth_cells,32558
spectrum_engine_eco,timed_endpoints,25540
spectrum_engine_eco,wire_length_um,1.86898e+06
spectrum_engine_fast,bench_segment_cycles,3116
spectrum_engine_fast,bench_steady_from_ns,147858
spectrum_engine_fast,bench_steady_to_ns,241338
spectrum_engine_fast,cell_area_um2,598761
spectrum_engine_fast,core_area_um2,2.91792e+06
spectrum_engine_fast,die_area_um2,2.99336e+06
spectrum_engine_fast,excepted_endpoints,2712
spectrum_engine_fast,exceptions,16
spectrum_engine_fast,hold_slack_ns,0.097762
spectrum_engine_fast,max_delays_ns,67.5
spectrum_engine_fast,period_ns,7.5
spectrum_engine_fast,power_mw,49.4573
spectrum_engine_fast,setup_slack_ns,0.28996
spectrum_engine_fast,synth_cells,32729
spectrum_engine_fast,timed_endpoints,25525
spectrum_engine_fast,wire_length_um,1.81718e+06
spectrum_engine_lp,bench_segment_cycles,3113
spectrum_engine_lp,bench_steady_from_ns,150918
spectrum_engine_lp,bench_steady_to_ns,256878
spectrum_engine_lp,cell_area_um2,683377
spectrum_engine_lp,core_area_um2,2.91792e+06
spectrum_engine_lp,die_area_um2,2.99336e+06
spectrum_engine_lp,excepted_endpoints,4312
spectrum_engine_lp,exceptions,20
spectrum_engine_lp,hold_slack_ns,0.086764
spectrum_engine_lp,max_delays_ns,68.51
spectrum_engine_lp,multicycles,3
spectrum_engine_lp,period_ns,8.51
spectrum_engine_lp,power_mw,38.3922
spectrum_engine_lp,setup_slack_ns,0.370262
spectrum_engine_lp,synth_cells,37232
spectrum_engine_lp,timed_endpoints,30187
spectrum_engine_lp,wire_length_um,2.65819e+06
