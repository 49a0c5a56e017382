name,figure,value
ultx,bench_symbol_cycles,32142
ultx,cell_area_um2,15432.7
ultx,core_area_um2,60855
ultx,die_area_um2,63049
ultx,excepted_endpoints,11480
ultx,exceptions,20
ultx,hold_slack_ns,0.003388
ultx,max_delays_ns,5.904
ultx,period_ns,0.904
ultx,power_mw,134.175
ultx,setup_slack_ns,-0.214336
ultx,synth_cells,101607
ultx,timed_endpoints,64882
ultx,wire_length_um,1.22568e+06
