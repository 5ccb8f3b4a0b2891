name,figure,value
clutter_partition,cell_area_um2,842353
clutter_partition,core_area_um2,2.01458e+06
clutter_partition,die_area_um2,2.04037e+06
clutter_partition,excepted_endpoints,0
clutter_partition,exceptions,2
clutter_partition,hold_slack_ns,0.024747
clutter_partition,period_ns,6.667
clutter_partition,power_mw,30.216
clutter_partition,setup_slack_ns,0.108925
clutter_partition,synth_cells,46846
clutter_partition,timed_endpoints,31593
clutter_partition,wire_length_um,2.8214e+06
presence_engine,bench_update_cycles,16
presence_engine,cell_area_um2,210004
presence_engine,core_area_um2,3.59471e+06
presence_engine,die_area_um2,1.46117e+07
presence_engine,excepted_endpoints,842
presence_engine,exceptions,9
presence_engine,hold_slack_ns,0.070351
presence_engine,max_delays_ns,59.9995
presence_engine,period_ns,6.6665
presence_engine,power_mw,131.42
presence_engine,setup_slack_ns,0.421691
presence_engine,synth_cells,6455
presence_engine,timed_endpoints,13556
presence_engine,wire_length_um,1.16293e+06
