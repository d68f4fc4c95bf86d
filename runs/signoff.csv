name,figure,value
srch,bench_preempt_cycles,25
srch,bench_step1_cycles,40960
srch,cell_area_um2,1.4523e+06
srch,core_area_um2,4.63442e+06
srch,die_area_um2,4.76601e+06
srch,excepted_endpoints,8
srch,exceptions,8
srch,hold_slack_ns,0.047234
srch,max_delays_ns,8.68
srch,period_ns,8.68
srch,power_mw,38.5798
srch,setup_slack_ns,0.116657
srch,synth_cells,60250
srch,timed_endpoints,50042
srch,wire_length_um,4.78561e+06
