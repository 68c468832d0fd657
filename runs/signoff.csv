name,figure,value
bru_engine,cell_area_um2,3205.14
bru_engine,core_area_um2,12305.2
bru_engine,die_area_um2,12546.2
bru_engine,excepted_endpoints,0
bru_engine,exceptions,2
bru_engine,hold_slack_ns,0.01078
bru_engine,period_ns,0.909
bru_engine,power_mw,18.8885
bru_engine,setup_slack_ns,0.035321
bru_engine,synth_cells,18714
bru_engine,timed_endpoints,14158
bru_engine,wire_length_um,154309
bru_engine_eco,cell_area_um2,3230.43
bru_engine_eco,core_area_um2,12305.2
bru_engine_eco,die_area_um2,12546.2
bru_engine_eco,excepted_endpoints,0
bru_engine_eco,exceptions,2
bru_engine_eco,hold_slack_ns,0.010947
bru_engine_eco,period_ns,0.909
bru_engine_eco,power_mw,19.0492
bru_engine_eco,setup_slack_ns,0.037556
bru_engine_eco,synth_cells,18442
bru_engine_eco,timed_endpoints,14158
bru_engine_eco,wire_length_um,157163
bru_tile,bench_step_cycles,7169
bru_tile,bench_steps_from_ns,36657
bru_tile,bench_steps_to_ns,81350
bru_tile,cell_area_um2,4507.84
bru_tile,core_area_um2,101084
bru_tile,die_area_um2,101250
bru_tile,excepted_endpoints,388
bru_tile,exceptions,16
bru_tile,hold_slack_ns,0.002091
bru_tile,max_delays_ns,0.909
bru_tile,period_ns,0.909
bru_tile,power_mw,102.88
bru_tile,setup_slack_ns,0.031534
bru_tile,synth_cells,22329
bru_tile,timed_endpoints,28976
bru_tile,wire_length_um,396857
bru_tile_eco,bench_step_cycles,7169
bru_tile_eco,bench_steps_from_ns,36657
bru_tile_eco,bench_steps_to_ns,81350
bru_tile_eco,cell_area_um2,4507.84
bru_tile_eco,core_area_um2,101084
bru_tile_eco,die_area_um2,101250
bru_tile_eco,excepted_endpoints,388
bru_tile_eco,exceptions,16
bru_tile_eco,hold_slack_ns,0.002091
bru_tile_eco,max_delays_ns,0.909
bru_tile_eco,period_ns,0.909
bru_tile_eco,power_mw,103.523
bru_tile_eco,setup_slack_ns,0.031534
bru_tile_eco,synth_cells,22329
bru_tile_eco,timed_endpoints,28976
bru_tile_eco,wire_length_um,396857
