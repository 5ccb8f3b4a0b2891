name,figure,value
clutter_partition,cell_area_um2,859744
clutter_partition,core_area_um2,2.04982e+06
clutter_partition,die_area_um2,2.07591e+06
clutter_partition,excepted_endpoints,0
clutter_partition,exceptions,2
clutter_partition,hold_slack_ns,0.06486
clutter_partition,period_ns,6.667
clutter_partition,power_mw,36.4963
clutter_partition,setup_slack_ns,0.311953
clutter_partition,synth_cells,47491
clutter_partition,timed_endpoints,31542
clutter_partition,wire_length_um,2.65096e+06
presence_engine,bench_update_cycles,16
presence_engine,cell_area_um2,211586
presence_engine,core_area_um2,3.63689e+06
presence_engine,die_area_um2,1.48181e+07
presence_engine,excepted_endpoints,842
presence_engine,exceptions,9
presence_engine,hold_slack_ns,0.101336
presence_engine,max_delays_ns,59.9995
presence_engine,period_ns,6.6665
presence_engine,power_mw,156.148
presence_engine,setup_slack_ns,0.25751
presence_engine,synth_cells,6455
presence_engine,timed_endpoints,13554
presence_engine,wire_length_um,1.21193e+06
