name,figure,value
gorzow_pcc,bench_clocks_per_sample,8
gorzow_pcc,cell_area_um2,1.09255e+06
gorzow_pcc,core_area_um2,2.99824e+06
gorzow_pcc,die_area_um2,3.079e+06
gorzow_pcc,excepted_endpoints,11152
gorzow_pcc,exceptions,20
gorzow_pcc,hold_slack_ns,0.074036
gorzow_pcc,max_delays_ns,8.695
gorzow_pcc,period_ns,8.695
gorzow_pcc,power_mw,22.7964
gorzow_pcc,setup_slack_ns,0.906848
gorzow_pcc,synth_cells,63959
gorzow_pcc,timed_endpoints,40233
gorzow_pcc,wire_length_um,4.07366e+06
gorzow_pcc_125,bench_clocks_per_sample,8
gorzow_pcc_125,cell_area_um2,1.09255e+06
gorzow_pcc_125,core_area_um2,2.99824e+06
gorzow_pcc_125,die_area_um2,3.079e+06
gorzow_pcc_125,excepted_endpoints,11152
gorzow_pcc_125,exceptions,20
gorzow_pcc_125,hold_slack_ns,0.074036
gorzow_pcc_125,max_delays_ns,16.695
gorzow_pcc_125,period_ns,8
gorzow_pcc_125,power_mw,24.7575
gorzow_pcc_125,setup_slack_ns,0.211848
gorzow_pcc_125,synth_cells,63959
gorzow_pcc_125,timed_endpoints,40233
gorzow_pcc_125,wire_length_um,4.07366e+06
