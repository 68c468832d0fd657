name,figure,value
bru_engine,cell_area_um2,3201.26
bru_engine,core_area_um2,12305.2
bru_engine,die_area_um2,12546.2
bru_engine,excepted_endpoints,0
bru_engine,exceptions,2
bru_engine,hold_slack_ns,0.009201
bru_engine,period_ns,0.909
bru_engine,power_mw,18.8785
bru_engine,setup_slack_ns,0.024714
bru_engine,synth_cells,18725
bru_engine,timed_endpoints,14158
bru_engine,wire_length_um,151907
bru_engine_1200,cell_area_um2,3273.95
bru_engine_1200,core_area_um2,12305.2
bru_engine_1200,die_area_um2,12546.2
bru_engine_1200,excepted_endpoints,0
bru_engine_1200,exceptions,2
bru_engine_1200,hold_slack_ns,0.013796
bru_engine_1200,period_ns,0.833
bru_engine_1200,power_mw,21.0196
bru_engine_1200,setup_slack_ns,0.018952
bru_engine_1200,synth_cells,19036
bru_engine_1200,timed_endpoints,14158
bru_engine_1200,wire_length_um,155471
bru_engine_area,cell_area_um2,3278.2
bru_engine_area,core_area_um2,10379.1
bru_engine_area,die_area_um2,10600.5
bru_engine_area,excepted_endpoints,0
bru_engine_area,exceptions,2
bru_engine_area,hold_slack_ns,0.012346
bru_engine_area,period_ns,0.909
bru_engine_area,power_mw,19.502
bru_engine_area,setup_slack_ns,0.039562
bru_engine_area,synth_cells,18487
bru_engine_area,timed_endpoints,14158
bru_engine_area,wire_length_um,146214
bru_engine_eco,cell_area_um2,3230.04
bru_engine_eco,core_area_um2,12305.2
bru_engine_eco,die_area_um2,12546.2
bru_engine_eco,excepted_endpoints,0
bru_engine_eco,exceptions,2
bru_engine_eco,hold_slack_ns,0.0092
bru_engine_eco,period_ns,0.909
bru_engine_eco,power_mw,19.0516
bru_engine_eco,setup_slack_ns,0.030652
bru_engine_eco,synth_cells,18487
bru_engine_eco,timed_endpoints,14158
bru_engine_eco,wire_length_um,154583
bru_engine_lp,cell_area_um2,3019.62
bru_engine_lp,core_area_um2,12305.2
bru_engine_lp,die_area_um2,12546.2
bru_engine_lp,excepted_endpoints,0
bru_engine_lp,exceptions,2
bru_engine_lp,hold_slack_ns,0.009779
bru_engine_lp,period_ns,0.909
bru_engine_lp,power_mw,17.8456
bru_engine_lp,setup_slack_ns,0.016173
bru_engine_lp,synth_cells,18487
bru_engine_lp,timed_endpoints,14158
bru_engine_lp,wire_length_um,135605
bru_tile,bench_step_cycles,7169
bru_tile,bench_steps_from_ns,36657
bru_tile,bench_steps_to_ns,81350
bru_tile,cell_area_um2,4471.6
bru_tile,core_area_um2,101084
bru_tile,die_area_um2,101250
bru_tile,excepted_endpoints,388
bru_tile,exceptions,16
bru_tile,hold_slack_ns,0.007456
bru_tile,max_delays_ns,0.909
bru_tile,period_ns,0.909
bru_tile,power_mw,102.546
bru_tile,setup_slack_ns,0.02767
bru_tile,synth_cells,22168
bru_tile,timed_endpoints,28976
bru_tile,wire_length_um,388718
bru_tile_1200,bench_step_cycles,7169
bru_tile_1200,bench_steps_from_ns,35707
bru_tile_1200,bench_steps_to_ns,76660
bru_tile_1200,cell_area_um2,4741.82
bru_tile_1200,core_area_um2,101084
bru_tile_1200,die_area_um2,101250
bru_tile_1200,excepted_endpoints,388
bru_tile_1200,exceptions,16
bru_tile_1200,hold_slack_ns,0.0054
bru_tile_1200,max_delays_ns,0.833
bru_tile_1200,period_ns,0.833
bru_tile_1200,power_mw,113.973
bru_tile_1200,setup_slack_ns,0.017163
bru_tile_1200,synth_cells,23106
bru_tile_1200,timed_endpoints,28976
bru_tile_1200,wire_length_um,406995
bru_tile_area,bench_step_cycles,7169
bru_tile_area,bench_steps_from_ns,36657
bru_tile_area,bench_steps_to_ns,81350
bru_tile_area,cell_area_um2,4452.95
bru_tile_area,core_area_um2,90979.2
bru_tile_area,die_area_um2,91125
bru_tile_area,excepted_endpoints,388
bru_tile_area,exceptions,16
bru_tile_area,hold_slack_ns,0.008284
bru_tile_area,max_delays_ns,0.909
bru_tile_area,period_ns,0.909
bru_tile_area,power_mw,104.971
bru_tile_area,setup_slack_ns,0.035943
bru_tile_area,synth_cells,22229
bru_tile_area,timed_endpoints,28976
bru_tile_area,wire_length_um,385508
bru_tile_eco,bench_step_cycles,7169
bru_tile_eco,bench_steps_from_ns,36657
bru_tile_eco,bench_steps_to_ns,81350
bru_tile_eco,cell_area_um2,4471.6
bru_tile_eco,core_area_um2,101084
bru_tile_eco,die_area_um2,101250
bru_tile_eco,excepted_endpoints,388
bru_tile_eco,exceptions,16
bru_tile_eco,hold_slack_ns,0.007456
bru_tile_eco,max_delays_ns,0.909
bru_tile_eco,period_ns,0.909
bru_tile_eco,power_mw,103.239
bru_tile_eco,setup_slack_ns,0.02767
bru_tile_eco,synth_cells,22168
bru_tile_eco,timed_endpoints,28976
bru_tile_eco,wire_length_um,388718
bru_tile_lp,bench_step_cycles,7169
bru_tile_lp,bench_steps_from_ns,36657
bru_tile_lp,bench_steps_to_ns,81350
bru_tile_lp,cell_area_um2,4476.51
bru_tile_lp,core_area_um2,101084
bru_tile_lp,die_area_um2,101250
bru_tile_lp,excepted_endpoints,388
bru_tile_lp,exceptions,16
bru_tile_lp,hold_slack_ns,0.008657
bru_tile_lp,max_delays_ns,0.909
bru_tile_lp,period_ns,0.909
bru_tile_lp,power_mw,97.8242
bru_tile_lp,setup_slack_ns,0.020831
bru_tile_lp,synth_cells,22745
bru_tile_lp,timed_endpoints,28960
bru_tile_lp,wire_length_um,412386
bru_tile_metal_eco,bench_step_cycles,7169
bru_tile_metal_eco,bench_steps_from_ns,36657
bru_tile_metal_eco,bench_steps_to_ns,81350
bru_tile_metal_eco,cell_area_um2,4471.6
bru_tile_metal_eco,core_area_um2,101084
bru_tile_metal_eco,die_area_um2,101250
bru_tile_metal_eco,excepted_endpoints,388
bru_tile_metal_eco,exceptions,16
bru_tile_metal_eco,hold_slack_ns,0.007456
bru_tile_metal_eco,max_delays_ns,0.909
bru_tile_metal_eco,period_ns,0.909
bru_tile_metal_eco,power_mw,103.239
bru_tile_metal_eco,setup_slack_ns,0.028138
bru_tile_metal_eco,synth_cells,22322
bru_tile_metal_eco,timed_endpoints,28976
bru_tile_metal_eco,wire_length_um,388803
bru_tile_scan,bench_step_cycles,7169
bru_tile_scan,bench_steps_from_ns,36657
bru_tile_scan,bench_steps_to_ns,81350
bru_tile_scan,cell_area_um2,4572.57
bru_tile_scan,core_area_um2,101084
bru_tile_scan,die_area_um2,101250
bru_tile_scan,excepted_endpoints,388
bru_tile_scan,exceptions,16
bru_tile_scan,hold_slack_ns,0.006552
bru_tile_scan,max_delays_ns,0.909
bru_tile_scan,period_ns,0.909
bru_tile_scan,power_mw,103.215
bru_tile_scan,setup_slack_ns,0.04353
bru_tile_scan,synth_cells,22275
bru_tile_scan,timed_endpoints,28976
bru_tile_scan,wire_length_um,410823
