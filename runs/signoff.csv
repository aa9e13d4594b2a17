name,figure,value
blff,bench_cavity_ksps,537.2
blff,cell_area_um2,621154
blff,core_area_um2,2.37393e+06
blff,die_area_um2,2.44579e+06
blff,excepted_endpoints,18258
blff,exceptions,12
blff,hold_slack_ns,0.088275
blff,max_delays_ns,63.2727
blff,period_ns,7.2727
blff,power_mw,69.121
blff,setup_slack_ns,0.62938
blff,synth_cells,29177
blff,timed_endpoints,33503
blff,wire_length_um,3.1696e+06
blff_150,bench_cavity_ksps,586
blff_150,cell_area_um2,621154
blff_150,core_area_um2,2.37393e+06
blff_150,die_area_um2,2.44579e+06
blff_150,excepted_endpoints,18258
blff_150,exceptions,12
blff_150,hold_slack_ns,0.088275
blff_150,max_delays_ns,62.6667
blff_150,period_ns,6.6667
blff_150,power_mw,75.2381
blff_150,setup_slack_ns,0.02338
blff_150,synth_cells,29177
blff_150,timed_endpoints,33503
blff_150,wire_length_um,3.1696e+06
