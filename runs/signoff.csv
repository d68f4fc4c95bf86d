name,figure,value
srch,bench_preempt_cycles,35
srch,bench_step1_cycles,54784
srch,cell_area_um2,1.28111e+06
srch,cell_power_mw,21.1641
srch,core_area_um2,4.4177e+06
srch,die_area_um2,4.53618e+06
srch,die_aspect,1.50035
srch,excepted_endpoints,8
srch,exceptions,8
srch,hold_slack_ns,0.071127
srch,max_delays_ns,8.68
srch,period_ns,8.68
srch,power_mw,22.7343
srch,setup_slack_ns,0.183991
srch,synth_cells,55911
srch,timed_endpoints,46248
srch,wire_length_um,4.57036e+06
srch_eco1,bench_preempt_cycles,15
srch_eco1,bench_step1_cycles,54784
srch_eco1,cell_area_um2,1.35144e+06
srch_eco1,core_area_um2,4.4177e+06
srch_eco1,die_area_um2,4.53618e+06
srch_eco1,die_aspect,1.50035
srch_eco1,excepted_endpoints,8
srch_eco1,exceptions,8
srch_eco1,hold_slack_ns,0.0523
srch_eco1,max_delays_ns,8.68
srch_eco1,period_ns,8.68
srch_eco1,power_mw,41.56
srch_eco1,setup_slack_ns,0.119405
srch_eco1,synth_cells,55403
srch_eco1,timed_endpoints,46060
srch_eco1,wire_length_um,4.46217e+06
