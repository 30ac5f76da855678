name,figure,value
scale_engine,bench_cycles,135252
scale_engine,bench_pixel_rate_permille,1000
scale_engine,cell_area_um2,4043.11
scale_engine,core_area_um2,19530.8
scale_engine,die_area_um2,21275.7
scale_engine,excepted_endpoints,0
scale_engine,exceptions,2
scale_engine,hold_slack_ns,0.00909
scale_engine,period_ns,0.909
scale_engine,power_mw,38.4586
scale_engine,setup_slack_ns,0.021673
scale_engine,synth_cells,20734
scale_engine,timed_endpoints,24472
scale_engine,wire_length_um,142567
scale_engine_1200,bench_cycles,135253
scale_engine_1200,bench_pixel_rate_permille,1000
scale_engine_1200,cell_area_um2,4130.56
scale_engine_1200,core_area_um2,19530.8
scale_engine_1200,die_area_um2,21275.7
scale_engine_1200,excepted_endpoints,0
scale_engine_1200,exceptions,2
scale_engine_1200,hold_slack_ns,0.005617
scale_engine_1200,period_ns,0.833
scale_engine_1200,power_mw,42.2566
scale_engine_1200,setup_slack_ns,0.017094
scale_engine_1200,synth_cells,21011
scale_engine_1200,timed_endpoints,24472
scale_engine_1200,wire_length_um,144085
scale_engine_eco2,bench_cycles,135252
scale_engine_eco2,bench_pixel_rate_permille,1000
scale_engine_eco2,cell_area_um2,4044.03
scale_engine_eco2,core_area_um2,19530.8
scale_engine_eco2,die_area_um2,21275.7
scale_engine_eco2,excepted_endpoints,0
scale_engine_eco2,exceptions,2
scale_engine_eco2,hold_slack_ns,0.009061
scale_engine_eco2,period_ns,0.909
scale_engine_eco2,power_mw,38.485
scale_engine_eco2,setup_slack_ns,0.021673
scale_engine_eco2,synth_cells,20457
scale_engine_eco2,timed_endpoints,24472
scale_engine_eco2,wire_length_um,143253
tld,bench_cycles,135252
tld,bench_pixel_rate_permille,1000
tld,cell_area_um2,9325.13
tld,core_area_um2,171440
tld,die_area_um2,176801
tld,excepted_endpoints,11668
tld,exceptions,19
tld,hold_slack_ns,0.00912
tld,max_delays_ns,21.209
tld,period_ns,0.909
tld,power_mw,281.951
tld,setup_slack_ns,0.1195
tld,synth_cells,40302
tld,timed_endpoints,52910
tld,wire_length_um,834171
tld_1200,bench_cycles,135253
tld_1200,bench_pixel_rate_permille,1000
tld_1200,cell_area_um2,9365.03
tld_1200,core_area_um2,171440
tld_1200,die_area_um2,176801
tld_1200,excepted_endpoints,11668
tld_1200,exceptions,19
tld_1200,hold_slack_ns,0.008928
tld_1200,max_delays_ns,21.133
tld_1200,period_ns,0.833
tld_1200,power_mw,309.625
tld_1200,setup_slack_ns,0.0546
tld_1200,synth_cells,39679
tld_1200,timed_endpoints,52910
tld_1200,wire_length_um,839026
tld_eco1,bench_cycles,135252
tld_eco1,bench_pixel_rate_permille,1000
tld_eco1,cell_area_um2,9336.8
tld_eco1,core_area_um2,171440
tld_eco1,die_area_um2,176801
tld_eco1,excepted_endpoints,11668
tld_eco1,exceptions,19
tld_eco1,hold_slack_ns,0.009119
tld_eco1,max_delays_ns,21.209
tld_eco1,period_ns,0.909
tld_eco1,power_mw,281.967
tld_eco1,setup_slack_ns,0.1195
tld_eco1,synth_cells,39571
tld_eco1,timed_endpoints,52910
tld_eco1,wire_length_um,835259
tld_eco2,bench_cycles,135252
tld_eco2,bench_pixel_rate_permille,1000
tld_eco2,cell_area_um2,9325.13
tld_eco2,core_area_um2,171440
tld_eco2,die_area_um2,176801
tld_eco2,excepted_endpoints,11668
tld_eco2,exceptions,19
tld_eco2,hold_slack_ns,0.00912
tld_eco2,max_delays_ns,21.209
tld_eco2,period_ns,0.909
tld_eco2,power_mw,282.057
tld_eco2,setup_slack_ns,0.1195
tld_eco2,synth_cells,40302
tld_eco2,timed_endpoints,52910
tld_eco2,wire_length_um,834171
