name,figure,value
spgemm,bench_cycles,33985
spgemm,bench_products_per_cycle,1.569
spgemm,bench_products_per_cycle_whole,1.439
spgemm,cell_area_um2,9259.51
spgemm,core_area_um2,179755
spgemm,die_area_um2,183489
spgemm,excepted_endpoints,594
spgemm,exceptions,9
spgemm,hold_slack_ns,-0.002209
spgemm,max_delays_ns,1
spgemm,period_ns,1
spgemm,power_mw,283.03
spgemm,setup_slack_ns,0.000561
spgemm,synth_cells,44053
spgemm,timed_endpoints,51765
spgemm,wire_length_um,556419
spgemm_slice,bench_slice_tile_cycles,2642
spgemm_slice,cell_area_um2,11946.3
spgemm_slice,core_area_um2,33118.5
spgemm_slice,die_area_um2,34010.9
spgemm_slice,excepted_endpoints,0
spgemm_slice,exceptions,3
spgemm_slice,hold_slack_ns,0.009714
spgemm_slice,period_ns,1
spgemm_slice,power_mw,59.9038
spgemm_slice,setup_slack_ns,0.011996
spgemm_slice,synth_cells,72470
spgemm_slice,timed_endpoints,51348
spgemm_slice,wire_length_um,514760
