name,figure,value
ultx,bench_symbol_cycles,32142
ultx,cell_area_um2,15432.7
ultx,core_area_um2,60855
ultx,die_area_um2,63049
ultx,excepted_endpoints,22918
ultx,exceptions,21
ultx,hold_slack_ns,-0.019039
ultx,max_delays_ns,5.904
ultx,period_ns,0.904
ultx,power_mw,134.175
ultx,setup_slack_ns,-0.260986
ultx,synth_cells,101607
ultx,timed_endpoints,65455
ultx,wire_length_um,1.2187e+06
