name,figure,value
blff,bench_cavity_ksps,537.2
blff,cell_area_um2,625322
blff,core_area_um2,2.37393e+06
blff,die_area_um2,2.44579e+06
blff,excepted_endpoints,18442
blff,exceptions,12
blff,hold_slack_ns,0.07998
blff,max_delays_ns,63.2727
blff,period_ns,7.2727
blff,power_mw,61.3003
blff,setup_slack_ns,0.550544
blff,synth_cells,29790
blff,timed_endpoints,33527
blff,wire_length_um,3.17355e+06
