name,figure,value
clutter_partition,cell_area_um2,864707
clutter_partition,core_area_um2,2.01458e+06
clutter_partition,die_area_um2,2.04037e+06
clutter_partition,excepted_endpoints,0
clutter_partition,exceptions,2
clutter_partition,hold_slack_ns,0.029175
clutter_partition,period_ns,6.667
clutter_partition,power_mw,29.8537
clutter_partition,setup_slack_ns,0.399614
clutter_partition,synth_cells,46846
clutter_partition,timed_endpoints,31593
clutter_partition,wire_length_um,2.79669e+06
clutter_partition_eco,cell_area_um2,864707
clutter_partition_eco,core_area_um2,2.01458e+06
clutter_partition_eco,die_area_um2,2.04037e+06
clutter_partition_eco,excepted_endpoints,0
clutter_partition_eco,exceptions,2
clutter_partition_eco,hold_slack_ns,0.029253
clutter_partition_eco,period_ns,6.667
clutter_partition_eco,power_mw,29.8827
clutter_partition_eco,setup_slack_ns,0.396448
clutter_partition_eco,synth_cells,46948
clutter_partition_eco,timed_endpoints,31597
clutter_partition_eco,wire_length_um,2.80942e+06
presence_engine,bench_update_cycles,16
presence_engine,cell_area_um2,212666
presence_engine,core_area_um2,3.59471e+06
presence_engine,die_area_um2,1.46117e+07
presence_engine,excepted_endpoints,842
presence_engine,exceptions,9
presence_engine,hold_slack_ns,0.071548
presence_engine,max_delays_ns,59.9995
presence_engine,period_ns,6.6665
presence_engine,power_mw,129.669
presence_engine,setup_slack_ns,0.262092
presence_engine,synth_cells,6445
presence_engine,timed_endpoints,13556
presence_engine,wire_length_um,1.17005e+06
presence_engine_eco,bench_update_cycles,16
presence_engine_eco,cell_area_um2,212666
presence_engine_eco,core_area_um2,3.59471e+06
presence_engine_eco,die_area_um2,1.46117e+07
presence_engine_eco,excepted_endpoints,842
presence_engine_eco,exceptions,9
presence_engine_eco,hold_slack_ns,0.071548
presence_engine_eco,max_delays_ns,59.9995
presence_engine_eco,period_ns,6.6665
presence_engine_eco,power_mw,129.785
presence_engine_eco,setup_slack_ns,0.260666
presence_engine_eco,synth_cells,6445
presence_engine_eco,timed_endpoints,13556
presence_engine_eco,wire_length_um,1.17005e+06
