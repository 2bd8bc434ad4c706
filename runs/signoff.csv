name,figure,value
gorzow_pcc,bench_clocks_per_sample,8
gorzow_pcc,cell_area_um2,1.0944e+06
gorzow_pcc,core_area_um2,2.99824e+06
gorzow_pcc,die_area_um2,3.079e+06
gorzow_pcc,excepted_endpoints,11231
gorzow_pcc,exceptions,20
gorzow_pcc,hold_slack_ns,0.096267
gorzow_pcc,max_delays_ns,8.695
gorzow_pcc,period_ns,8.695
gorzow_pcc,power_mw,22.8888
gorzow_pcc,setup_slack_ns,1.46221
gorzow_pcc,synth_cells,63456
gorzow_pcc,timed_endpoints,40432
gorzow_pcc,wire_length_um,4.06816e+06
gorzow_pcc_125,bench_clocks_per_sample,8
gorzow_pcc_125,cell_area_um2,1.0944e+06
gorzow_pcc_125,core_area_um2,2.99824e+06
gorzow_pcc_125,die_area_um2,3.079e+06
gorzow_pcc_125,excepted_endpoints,11231
gorzow_pcc_125,exceptions,20
gorzow_pcc_125,hold_slack_ns,0.096267
gorzow_pcc_125,max_delays_ns,16.695
gorzow_pcc_125,period_ns,8
gorzow_pcc_125,power_mw,24.8583
gorzow_pcc_125,setup_slack_ns,0.767209
gorzow_pcc_125,synth_cells,63456
gorzow_pcc_125,timed_endpoints,40432
gorzow_pcc_125,wire_length_um,4.06816e+06
