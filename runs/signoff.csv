name,figure,value
gorzow_pcc,bench_clocks_per_sample,8
gorzow_pcc,cell_area_um2,1.12041e+06
gorzow_pcc,core_area_um2,2.99824e+06
gorzow_pcc,die_area_um2,3.079e+06
gorzow_pcc,excepted_endpoints,11223
gorzow_pcc,exceptions,20
gorzow_pcc,hold_slack_ns,0.074163
gorzow_pcc,max_delays_ns,8.695
gorzow_pcc,period_ns,8.695
gorzow_pcc,power_mw,33.1275
gorzow_pcc,setup_slack_ns,0.643157
gorzow_pcc,synth_cells,67509
gorzow_pcc,timed_endpoints,40394
gorzow_pcc,wire_length_um,4.33496e+06
