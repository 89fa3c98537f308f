name,figure,value
sibia_nr,bench_cycles,29846
sibia_nr,bench_group_cycles,80
sibia_nr,cell_area_um2,19999.8
sibia_nr,core_area_um2,58420.8
sibia_nr,die_area_um2,60399
sibia_nr,excepted_endpoints,6050
sibia_nr,exceptions,20
sibia_nr,hold_slack_ns,0.005304
sibia_nr,max_delays_ns,0.909
sibia_nr,period_ns,0.909
sibia_nr,power_mw,118.651
sibia_nr,setup_slack_ns,0.051855
sibia_nr,synth_cells,97855
sibia_nr,timed_endpoints,117806
sibia_nr,wire_length_um,733452
