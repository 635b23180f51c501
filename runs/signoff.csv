name,figure,value
zaratite,bench_cycles_per_fit,7
zaratite,cell_area_um2,728728
zaratite,core_area_um2,3.38909e+06
zaratite,die_area_um2,3.4235e+06
zaratite,excepted_endpoints,3886
zaratite,exceptions,6
zaratite,hold_slack_ns,0.12611
zaratite,max_delays_ns,44.951
zaratite,period_ns,8.317
zaratite,power_mw,18.0883
zaratite,setup_slack_ns,0.65931
zaratite,synth_cells,25152
zaratite,timed_endpoints,39363
zaratite,wire_length_um,2.16155e+06
zaratite_compact,bench_cycles_per_fit,7
zaratite_compact,cell_area_um2,724608
zaratite_compact,core_area_um2,2.76702e+06
zaratite_compact,die_area_um2,2.79381e+06
zaratite_compact,excepted_endpoints,3886
zaratite_compact,exceptions,6
zaratite_compact,hold_slack_ns,0.099825
zaratite_compact,max_delays_ns,44.951
zaratite_compact,period_ns,8.317
zaratite_compact,power_mw,17.5244
zaratite_compact,setup_slack_ns,0.625996
zaratite_compact,synth_cells,25026
zaratite_compact,timed_endpoints,39363
zaratite_compact,wire_length_um,2.20367e+06
zaratite_eco,bench_cycles_per_fit,7
zaratite_eco,cell_area_um2,739682
zaratite_eco,core_area_um2,3.38909e+06
zaratite_eco,die_area_um2,3.4235e+06
zaratite_eco,excepted_endpoints,3886
zaratite_eco,exceptions,6
zaratite_eco,hold_slack_ns,0.126109
zaratite_eco,max_delays_ns,44.951
zaratite_eco,period_ns,8.317
zaratite_eco,power_mw,18.1114
zaratite_eco,setup_slack_ns,0.678246
zaratite_eco,synth_cells,25149
zaratite_eco,timed_endpoints,39363
zaratite_eco,wire_length_um,2.19874e+06
zaratite_fast,bench_cycles_per_fit,7
zaratite_fast,cell_area_um2,731713
zaratite_fast,core_area_um2,3.38909e+06
zaratite_fast,die_area_um2,3.4235e+06
zaratite_fast,excepted_endpoints,3886
zaratite_fast,exceptions,6
zaratite_fast,hold_slack_ns,0.09613
zaratite_fast,max_delays_ns,42.683
zaratite_fast,period_ns,7.561
zaratite_fast,power_mw,19.8199
zaratite_fast,setup_slack_ns,0.782299
zaratite_fast,synth_cells,25216
zaratite_fast,timed_endpoints,39363
zaratite_fast,wire_length_um,2.27715e+06
zaratite_low_power,bench_cycles_per_fit,7
zaratite_low_power,cell_area_um2,797051
zaratite_low_power,core_area_um2,3.38909e+06
zaratite_low_power,die_area_um2,3.4235e+06
zaratite_low_power,excepted_endpoints,4100
zaratite_low_power,exceptions,6
zaratite_low_power,hold_slack_ns,0.067789
zaratite_low_power,max_delays_ns,44.951
zaratite_low_power,period_ns,8.317
zaratite_low_power,power_mw,21.7314
zaratite_low_power,setup_slack_ns,0.850515
zaratite_low_power,synth_cells,26904
zaratite_low_power,timed_endpoints,43710
zaratite_low_power,wire_length_um,2.41716e+06
zaratite_metal,bench_cycles_per_fit,7
zaratite_metal,cell_area_um2,739682
zaratite_metal,core_area_um2,3.38909e+06
zaratite_metal,die_area_um2,3.4235e+06
zaratite_metal,excepted_endpoints,3888
zaratite_metal,exceptions,6
zaratite_metal,hold_slack_ns,0.126109
zaratite_metal,max_delays_ns,44.951
zaratite_metal,period_ns,8.317
zaratite_metal,power_mw,18.1254
zaratite_metal,setup_slack_ns,0.676318
zaratite_metal,synth_cells,25138
zaratite_metal,timed_endpoints,39370
zaratite_metal,wire_length_um,2.20161e+06
