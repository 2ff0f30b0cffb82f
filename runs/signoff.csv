name,figure,value
rescaler,bench_first_pair_cycles,13
rescaler,bench_pixels_per_cycle,2
rescaler,cell_area_um2,1.54595e+06
rescaler,core_area_um2,4.23597e+06
rescaler,die_area_um2,4.33178e+06
rescaler,excepted_endpoints,364
rescaler,exceptions,11
rescaler,hold_slack_ns,0.029004
rescaler,max_delays_ns,8
rescaler,period_ns,8.696
rescaler,power_mw,59.3349
rescaler,setup_slack_ns,0.104089
rescaler,synth_cells,142879
rescaler,timed_endpoints,33597
rescaler,wire_length_um,5.48974e+06
rescaler_125,bench_first_pair_cycles,13
rescaler_125,bench_pixels_per_cycle,2
rescaler_125,cell_area_um2,1.36018e+06
rescaler_125,core_area_um2,4.23597e+06
rescaler_125,die_area_um2,4.33178e+06
rescaler_125,excepted_endpoints,364
rescaler_125,exceptions,11
rescaler_125,hold_slack_ns,0.029297
rescaler_125,max_delays_ns,8
rescaler_125,period_ns,8
rescaler_125,power_mw,37.4146
rescaler_125,setup_slack_ns,0.00418
rescaler_125,synth_cells,142879
rescaler_125,timed_endpoints,33597
rescaler_125,wire_length_um,4.68819e+06
rescaler_eco,bench_first_pair_cycles,13
rescaler_eco,bench_pixels_per_cycle,2
rescaler_eco,cell_area_um2,1.54595e+06
rescaler_eco,core_area_um2,4.23597e+06
rescaler_eco,die_area_um2,4.33178e+06
rescaler_eco,excepted_endpoints,364
rescaler_eco,exceptions,11
rescaler_eco,hold_slack_ns,0.029004
rescaler_eco,max_delays_ns,8
rescaler_eco,period_ns,8.696
rescaler_eco,power_mw,59.3349
rescaler_eco,setup_slack_ns,0.104089
rescaler_eco,synth_cells,142879
rescaler_eco,timed_endpoints,33597
rescaler_eco,wire_length_um,5.48975e+06
rescaler_low_power,bench_first_pair_cycles,13
rescaler_low_power,bench_pixels_per_cycle,2
rescaler_low_power,cell_area_um2,1.4366e+06
rescaler_low_power,core_area_um2,4.23597e+06
rescaler_low_power,die_area_um2,4.33178e+06
rescaler_low_power,excepted_endpoints,364
rescaler_low_power,exceptions,11
rescaler_low_power,hold_slack_ns,0.023466
rescaler_low_power,max_delays_ns,8
rescaler_low_power,period_ns,8.696
rescaler_low_power,power_mw,39.0849
rescaler_low_power,setup_slack_ns,0.154048
rescaler_low_power,synth_cells,142879
rescaler_low_power,timed_endpoints,33597
rescaler_low_power,wire_length_um,5.43477e+06
