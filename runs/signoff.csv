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
