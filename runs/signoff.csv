name,figure,value
mvr,bench_tile_cycles,3328
mvr,cell_area_um2,8154.51
mvr,core_area_um2,28796.2
mvr,die_area_um2,30311.4
mvr,excepted_endpoints,988
mvr,exceptions,20
mvr,hold_slack_ns,0.009687
mvr,max_delays_ns,5.889
mvr,period_ns,0.889
mvr,power_mw,92.7845
mvr,setup_slack_ns,0.029165
mvr,synth_cells,45247
mvr,timed_endpoints,37604
mvr,wire_length_um,502955
mvr-1250,bench_overrides_lambda_0,0
mvr-1250,bench_overrides_lambda_255,215
mvr-1250,bench_tile_cycles,3328
mvr-1250,cell_area_um2,8434.54
mvr-1250,core_area_um2,28796.2
mvr-1250,die_area_um2,30311.4
mvr-1250,excepted_endpoints,1294
mvr-1250,exceptions,20
mvr-1250,hold_slack_ns,0.007182
mvr-1250,max_delays_ns,5.8
mvr-1250,period_ns,0.8
mvr-1250,power_mw,85.6768
mvr-1250,setup_slack_ns,0.025621
mvr-1250,synth_cells,46503
mvr-1250,timed_endpoints,37992
mvr-1250,wire_length_um,516962
mvr-eco,bench_overrides_lambda_0,0
mvr-eco,bench_overrides_lambda_255,215
mvr-eco,bench_tile_cycles,3328
mvr-eco,cell_area_um2,8309.16
mvr-eco,core_area_um2,28796.2
mvr-eco,die_area_um2,30311.4
mvr-eco,excepted_endpoints,1232
mvr-eco,exceptions,20
mvr-eco,hold_slack_ns,0.006805
mvr-eco,max_delays_ns,5.889
mvr-eco,period_ns,0.889
mvr-eco,power_mw,93.3274
mvr-eco,setup_slack_ns,0.025864
mvr-eco,synth_cells,45543
mvr-eco,timed_endpoints,37918
mvr-eco,wire_length_um,518793
mvr-fast,bench_overrides_lambda_0,0
mvr-fast,bench_overrides_lambda_255,215
mvr-fast,bench_tile_cycles,3328
mvr-fast,cell_area_um2,8470.98
mvr-fast,core_area_um2,28796.2
mvr-fast,die_area_um2,30311.4
mvr-fast,excepted_endpoints,1228
mvr-fast,exceptions,20
mvr-fast,hold_slack_ns,0.009424
mvr-fast,max_delays_ns,5.833
mvr-fast,period_ns,0.833
mvr-fast,power_mw,100.496
mvr-fast,setup_slack_ns,0.025675
mvr-fast,synth_cells,47384
mvr-fast,timed_endpoints,37916
mvr-fast,wire_length_um,514071
mvr-fast-lp,bench_overrides_lambda_0,0
mvr-fast-lp,bench_overrides_lambda_255,215
mvr-fast-lp,bench_tile_cycles,3328
mvr-fast-lp,cell_area_um2,8438.64
mvr-fast-lp,core_area_um2,28796.2
mvr-fast-lp,die_area_um2,30311.4
mvr-fast-lp,excepted_endpoints,1248
mvr-fast-lp,exceptions,20
mvr-fast-lp,hold_slack_ns,0.000868
mvr-fast-lp,max_delays_ns,5.833
mvr-fast-lp,period_ns,0.833
mvr-fast-lp,power_mw,81.9527
mvr-fast-lp,setup_slack_ns,0.03729
mvr-fast-lp,synth_cells,46324
mvr-fast-lp,timed_endpoints,37988
mvr-fast-lp,wire_length_um,514807
mvr-lp,bench_overrides_lambda_0,0
mvr-lp,bench_overrides_lambda_255,215
mvr-lp,bench_tile_cycles,3328
mvr-lp,cell_area_um2,8205.94
mvr-lp,core_area_um2,28796.2
mvr-lp,die_area_um2,30311.4
mvr-lp,excepted_endpoints,1248
mvr-lp,exceptions,20
mvr-lp,hold_slack_ns,0.003518
mvr-lp,max_delays_ns,5.889
mvr-lp,period_ns,0.889
mvr-lp,power_mw,75.7821
mvr-lp,setup_slack_ns,0.035512
mvr-lp,synth_cells,44702
mvr-lp,timed_endpoints,37988
mvr-lp,wire_length_um,503971
mvr-metal,bench_overrides_lambda_0,0
mvr-metal,bench_overrides_lambda_255,215
mvr-metal,bench_tile_cycles,3328
mvr-metal,cell_area_um2,8309.16
mvr-metal,core_area_um2,28796.2
mvr-metal,die_area_um2,30311.4
mvr-metal,excepted_endpoints,1232
mvr-metal,exceptions,20
mvr-metal,hold_slack_ns,0.006805
mvr-metal,max_delays_ns,5.889
mvr-metal,period_ns,0.889
mvr-metal,power_mw,93.3275
mvr-metal,setup_slack_ns,0.025744
mvr-metal,synth_cells,45917
mvr-metal,timed_endpoints,37918
mvr-metal,wire_length_um,518935
