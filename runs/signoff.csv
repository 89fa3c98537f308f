name,figure,value
sibia_nr,bench_cycles,29846
sibia_nr,bench_group_cycles,80
sibia_nr,cell_area_um2,20460.4
sibia_nr,core_area_um2,58420.8
sibia_nr,die_area_um2,60399
sibia_nr,excepted_endpoints,6054
sibia_nr,exceptions,20
sibia_nr,hold_slack_ns,0.005683
sibia_nr,max_delays_ns,0.909
sibia_nr,period_ns,0.909
sibia_nr,power_mw,117.892
sibia_nr,setup_slack_ns,0.139097
sibia_nr,synth_cells,99578
sibia_nr,timed_endpoints,117838
sibia_nr,wire_length_um,749052
sibia_nr_1g25,bench_cycles,29846
sibia_nr_1g25,bench_group_cycles,80
sibia_nr_1g25,cell_area_um2,20460.4
sibia_nr_1g25,core_area_um2,58420.8
sibia_nr_1g25,die_area_um2,60399
sibia_nr_1g25,excepted_endpoints,6054
sibia_nr_1g25,exceptions,20
sibia_nr_1g25,hold_slack_ns,0.005683
sibia_nr_1g25,max_delays_ns,0.8
sibia_nr_1g25,period_ns,0.8
sibia_nr_1g25,power_mw,133.341
sibia_nr_1g25,setup_slack_ns,0.030097
sibia_nr_1g25,synth_cells,99578
sibia_nr_1g25,timed_endpoints,117838
sibia_nr_1g25,wire_length_um,749052
