name,figure,value
blff,bench_cavity_ksps,537.2
blff,cell_area_um2,621107
blff,core_area_um2,2.37393e+06
blff,die_area_um2,2.44579e+06
blff,excepted_endpoints,18258
blff,exceptions,12
blff,hold_slack_ns,0.088275
blff,max_delays_ns,63.2727
blff,period_ns,7.2727
blff,power_mw,69.12
blff,setup_slack_ns,0.629368
blff,synth_cells,29177
blff,timed_endpoints,33503
blff,wire_length_um,3.16963e+06
