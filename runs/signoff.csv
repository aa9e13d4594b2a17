name,figure,value
blff,bench_cavity_ksps,537.2
blff,cell_area_um2,621960
blff,core_area_um2,2.37393e+06
blff,die_area_um2,2.44579e+06
blff,excepted_endpoints,18258
blff,exceptions,12
blff,hold_slack_ns,0.08861
blff,max_delays_ns,63.2727
blff,period_ns,7.2727
blff,power_mw,68.62
blff,setup_slack_ns,1.20179
blff,synth_cells,29276
blff,timed_endpoints,33503
blff,wire_length_um,3.18575e+06
blff_150,bench_cavity_ksps,586
blff_150,cell_area_um2,621960
blff_150,core_area_um2,2.37393e+06
blff_150,die_area_um2,2.44579e+06
blff_150,excepted_endpoints,18258
blff_150,exceptions,12
blff_150,hold_slack_ns,0.08861
blff_150,max_delays_ns,62.6667
blff_150,period_ns,6.6667
blff_150,power_mw,74.7074
blff_150,setup_slack_ns,0.595792
blff_150,synth_cells,29276
blff_150,timed_endpoints,33503
blff_150,wire_length_um,3.18575e+06
blff_150_eco31,bench_cavity_ksps,586
blff_150_eco31,cell_area_um2,619734
blff_150_eco31,core_area_um2,2.37393e+06
blff_150_eco31,die_area_um2,2.44579e+06
blff_150_eco31,excepted_endpoints,18504
blff_150_eco31,exceptions,12
blff_150_eco31,hold_slack_ns,0.089939
blff_150_eco31,max_delays_ns,62.6667
blff_150_eco31,period_ns,6.6667
blff_150_eco31,power_mw,74.0258
blff_150_eco31,setup_slack_ns,0.414877
blff_150_eco31,synth_cells,29036
blff_150_eco31,timed_endpoints,33611
blff_150_eco31,wire_length_um,3.19487e+06
blff_150_eco32,bench_cavity_ksps,586
blff_150_eco32,cell_area_um2,621960
blff_150_eco32,core_area_um2,2.37393e+06
blff_150_eco32,die_area_um2,2.44579e+06
blff_150_eco32,excepted_endpoints,18520
blff_150_eco32,exceptions,12
blff_150_eco32,hold_slack_ns,0.087763
blff_150_eco32,max_delays_ns,62.6667
blff_150_eco32,period_ns,6.6667
blff_150_eco32,power_mw,74.7133
blff_150_eco32,setup_slack_ns,0.582904
blff_150_eco32,synth_cells,29107
blff_150_eco32,timed_endpoints,33615
blff_150_eco32,wire_length_um,3.19192e+06
blff_eco31,bench_cavity_ksps,537.2
blff_eco31,cell_area_um2,619734
blff_eco31,core_area_um2,2.37393e+06
blff_eco31,die_area_um2,2.44579e+06
blff_eco31,excepted_endpoints,18504
blff_eco31,exceptions,12
blff_eco31,hold_slack_ns,0.089939
blff_eco31,max_delays_ns,63.2727
blff_eco31,period_ns,7.2727
blff_eco31,power_mw,67.9898
blff_eco31,setup_slack_ns,1.02088
blff_eco31,synth_cells,29036
blff_eco31,timed_endpoints,33611
blff_eco31,wire_length_um,3.19487e+06
blff_eco32,bench_cavity_ksps,537.2
blff_eco32,cell_area_um2,621960
blff_eco32,core_area_um2,2.37393e+06
blff_eco32,die_area_um2,2.44579e+06
blff_eco32,excepted_endpoints,18520
blff_eco32,exceptions,12
blff_eco32,hold_slack_ns,0.087763
blff_eco32,max_delays_ns,63.2727
blff_eco32,period_ns,7.2727
blff_eco32,power_mw,68.6255
blff_eco32,setup_slack_ns,1.18891
blff_eco32,synth_cells,29107
blff_eco32,timed_endpoints,33615
blff_eco32,wire_length_um,3.19192e+06
