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
