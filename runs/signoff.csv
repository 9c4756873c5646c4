name,figure,value
spgemm_slice,cell_area_um2,11044.2
spgemm_slice,core_area_um2,30708.7
spgemm_slice,die_area_um2,31565
spgemm_slice,excepted_endpoints,0
spgemm_slice,exceptions,3
spgemm_slice,hold_slack_ns,0.001692
spgemm_slice,period_ns,1
spgemm_slice,power_mw,59.0442
spgemm_slice,setup_slack_ns,0.005398
spgemm_slice,synth_cells,68519
spgemm_slice,timed_endpoints,50152
spgemm_slice,wire_length_um,485697
