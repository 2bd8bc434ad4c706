name,figure,value
gorzow_pcc,bench_clocks_per_sample,8
gorzow_pcc,cell_area_um2,1.13152e+06
gorzow_pcc,core_area_um2,2.99824e+06
gorzow_pcc,die_area_um2,3.079e+06
gorzow_pcc,excepted_endpoints,11223
gorzow_pcc,exceptions,20
gorzow_pcc,hold_slack_ns,0.096319
gorzow_pcc,max_delays_ns,8.695
gorzow_pcc,period_ns,8.695
gorzow_pcc,power_mw,32.2701
gorzow_pcc,setup_slack_ns,1.37269
gorzow_pcc,synth_cells,67961
gorzow_pcc,timed_endpoints,40394
gorzow_pcc,wire_length_um,4.26482e+06
gorzow_pcc_125,bench_clocks_per_sample,8
gorzow_pcc_125,cell_area_um2,1.13152e+06
gorzow_pcc_125,core_area_um2,2.99824e+06
gorzow_pcc_125,die_area_um2,3.079e+06
gorzow_pcc_125,excepted_endpoints,11223
gorzow_pcc_125,exceptions,20
gorzow_pcc_125,hold_slack_ns,0.096319
gorzow_pcc_125,max_delays_ns,16.695
gorzow_pcc_125,period_ns,8
gorzow_pcc_125,power_mw,35.052
gorzow_pcc_125,setup_slack_ns,0.677694
gorzow_pcc_125,synth_cells,67961
gorzow_pcc_125,timed_endpoints,40394
gorzow_pcc_125,wire_length_um,4.26482e+06
gorzow_pcc_eco1,bench_clocks_per_sample,8
gorzow_pcc_eco1,cell_area_um2,1.13152e+06
gorzow_pcc_eco1,core_area_um2,2.99824e+06
gorzow_pcc_eco1,die_area_um2,3.079e+06
gorzow_pcc_eco1,excepted_endpoints,11225
gorzow_pcc_eco1,exceptions,20
gorzow_pcc_eco1,hold_slack_ns,0.096331
gorzow_pcc_eco1,max_delays_ns,8.695
gorzow_pcc_eco1,period_ns,8.695
gorzow_pcc_eco1,power_mw,32.2754
gorzow_pcc_eco1,setup_slack_ns,0.983469
gorzow_pcc_eco1,synth_cells,68047
gorzow_pcc_eco1,timed_endpoints,40400
gorzow_pcc_eco1,wire_length_um,4.26858e+06
gorzow_pcc_eco1_125,bench_clocks_per_sample,8
gorzow_pcc_eco1_125,cell_area_um2,1.13152e+06
gorzow_pcc_eco1_125,core_area_um2,2.99824e+06
gorzow_pcc_eco1_125,die_area_um2,3.079e+06
gorzow_pcc_eco1_125,excepted_endpoints,11225
gorzow_pcc_eco1_125,exceptions,20
gorzow_pcc_eco1_125,hold_slack_ns,0.096331
gorzow_pcc_eco1_125,max_delays_ns,16.695
gorzow_pcc_eco1_125,period_ns,8
gorzow_pcc_eco1_125,power_mw,35.0573
gorzow_pcc_eco1_125,setup_slack_ns,0.28847
gorzow_pcc_eco1_125,synth_cells,68047
gorzow_pcc_eco1_125,timed_endpoints,40400
gorzow_pcc_eco1_125,wire_length_um,4.26858e+06
