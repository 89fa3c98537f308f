name,figure,value
sibia_nr,bench_cycles,29846
sibia_nr,bench_group_cycles,80
sibia_nr,cell_area_um2,20559.6
sibia_nr,core_area_um2,58420.8
sibia_nr,die_area_um2,60399
sibia_nr,excepted_endpoints,6050
sibia_nr,exceptions,20
sibia_nr,hold_slack_ns,0.006615
sibia_nr,max_delays_ns,0.909
sibia_nr,period_ns,0.909
sibia_nr,power_mw,117.396
sibia_nr,setup_slack_ns,0.140118
sibia_nr,synth_cells,99105
sibia_nr,timed_endpoints,117806
sibia_nr,wire_length_um,741859
sibia_nr_1g25,bench_cycles,29846
sibia_nr_1g25,bench_group_cycles,80
sibia_nr_1g25,cell_area_um2,20559.6
sibia_nr_1g25,core_area_um2,58420.8
sibia_nr_1g25,die_area_um2,60399
sibia_nr_1g25,excepted_endpoints,6050
sibia_nr_1g25,exceptions,20
sibia_nr_1g25,hold_slack_ns,0.006615
sibia_nr_1g25,max_delays_ns,0.8
sibia_nr_1g25,period_ns,0.8
sibia_nr_1g25,power_mw,132.811
sibia_nr_1g25,setup_slack_ns,0.031118
sibia_nr_1g25,synth_cells,99105
sibia_nr_1g25,timed_endpoints,117806
sibia_nr_1g25,wire_length_um,741859
