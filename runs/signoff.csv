name,figure,value
scale_engine,bench_cycles,135252
scale_engine,bench_pixel_rate_permille,1000
scale_engine,cell_area_um2,4181.33
scale_engine,core_area_um2,19530.8
scale_engine,die_area_um2,21275.7
scale_engine,excepted_endpoints,0
scale_engine,exceptions,2
scale_engine,hold_slack_ns,0.008566
scale_engine,period_ns,0.909
scale_engine,power_mw,38.6492
scale_engine,setup_slack_ns,0.01979
scale_engine,synth_cells,20734
scale_engine,timed_endpoints,24472
scale_engine,wire_length_um,143428
