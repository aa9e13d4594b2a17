name,figure,value
blff,bench_cavity_ksps,537.2
blff,cell_area_um2,619572
blff,core_area_um2,2.37393e+06
blff,die_area_um2,2.44579e+06
blff,excepted_endpoints,18442
blff,exceptions,12
blff,hold_slack_ns,0.067498
blff,max_delays_ns,63.2727
blff,period_ns,7.2727
blff,power_mw,61.5112
blff,setup_slack_ns,0.495206
blff,synth_cells,29790
blff,timed_endpoints,33527
blff,wire_length_um,3.18653e+06
