name,figure,value
spgemm,bench_cycles,33985
spgemm,bench_products_per_cycle,1.569
spgemm,bench_products_per_cycle_whole,1.439
spgemm,cell_area_um2,9968.73
spgemm,core_area_um2,178908
spgemm,die_area_um2,182638
spgemm,excepted_endpoints,594
spgemm,exceptions,9
spgemm,hold_slack_ns,0.002191
spgemm,max_delays_ns,1
spgemm,period_ns,1
spgemm,power_mw,286.013
spgemm,setup_slack_ns,0.003324
spgemm,synth_cells,47733
spgemm,timed_endpoints,65930
spgemm,wire_length_um,572996
spgemm_slice,bench_slice_tile_cycles,2642
spgemm_slice,cell_area_um2,11984
spgemm_slice,core_area_um2,32942.1
spgemm_slice,die_area_um2,33838.6
spgemm_slice,excepted_endpoints,0
spgemm_slice,exceptions,3
spgemm_slice,hold_slack_ns,0.007952
spgemm_slice,period_ns,1
spgemm_slice,power_mw,59.9955
spgemm_slice,setup_slack_ns,0.021045
spgemm_slice,synth_cells,72470
spgemm_slice,timed_endpoints,63832
spgemm_slice,wire_length_um,515779
