name,figure,value
algenib_cls,bench_descriptor_cycles,4.66
algenib_cls,bench_first_rule_cycles,13
algenib_cls,bench_further_rule_cycles,3
algenib_cls,bench_lanes,3
algenib_cls,cell_area_um2,15337
algenib_cls,core_area_um2,69616.7
algenib_cls,die_area_um2,70830.4
algenib_cls,excepted_endpoints,176
algenib_cls,exceptions,9
algenib_cls,hold_slack_ns,0.008496
algenib_cls,lane_issue_cycles,13.98
algenib_cls,max_delays_ns,1
algenib_cls,period_ns,1
algenib_cls,power_mw,119.838
algenib_cls,setup_slack_ns,0.017882
algenib_cls,synth_cells,104819
algenib_cls,timed_endpoints,80407
algenib_cls,wire_length_um,1.19135e+06
