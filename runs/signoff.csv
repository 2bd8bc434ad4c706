name,figure,value
gorzow_pcc,bench_clocks_per_sample,8
gorzow_pcc,cell_area_um2,1.0998e+06
gorzow_pcc,core_area_um2,2.99824e+06
gorzow_pcc,die_area_um2,3.079e+06
gorzow_pcc,excepted_endpoints,10821
gorzow_pcc,exceptions,20
gorzow_pcc,hold_slack_ns,0.075894
gorzow_pcc,max_delays_ns,8.695
gorzow_pcc,period_ns,8.695
gorzow_pcc,power_mw,31.0991
gorzow_pcc,setup_slack_ns,0.86041
gorzow_pcc,synth_cells,66703
gorzow_pcc,timed_endpoints,39176
gorzow_pcc,wire_length_um,4.18024e+06
