name,figure,value
ultx,bench_symbol_cycles,32142
ultx,cell_area_um2,15575.5
ultx,core_area_um2,60855
ultx,die_area_um2,63049
ultx,excepted_endpoints,11498
ultx,exceptions,20
ultx,hold_slack_ns,-0.211199
ultx,max_delays_ns,5.904
ultx,period_ns,0.904
ultx,power_mw,134.829
ultx,setup_slack_ns,-0.72709
ultx,synth_cells,101727
ultx,timed_endpoints,64940
ultx,wire_length_um,1.14752e+06
